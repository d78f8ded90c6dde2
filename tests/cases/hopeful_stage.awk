# Add 1 ns to every slack of an endpoint list
NF == 3 { $3 = sprintf("%.4f", $3 + 1.0) }
{ print }
