# Take a register's reset out of an RTL file
# The register is given as -v register=NAME. Its assignment of zero is left
# out between a reset test and the branch that follows it.
/if \(![A-Za-z_]*rst[A-Za-z_]*\) begin/ { in_reset = 1 }
in_reset && /end else begin/ { in_reset = 0 }
in_reset && $0 ~ "^ *" register " <= [0-9]*'[bdh]0;$" { next }
{ print }
