// AHB-Lite slave
module dbf_ahb (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [9:0]  write_address,
  output logic [3:0]  write_strobe,
  output logic [31:0] write_data
);

  logic       transfer;
  logic       read_enable;
  logic [3:0] lanes;
  logic       unused_control;

  // no wait states, always OKAY
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // byte lanes of the address phase
  always_comb begin
    case (ahb_hsize)
      3'd0:    lanes = 4'b0001 << ahb_haddr[1:0];
      3'd1:    lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  // write data phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= 10'd0;
      write_strobe <= 4'd0;
    end else begin
      write_enable <= transfer & ahb_hwrite;
      if (transfer) begin
        write_address <= ahb_haddr[11:2];
        write_strobe <= lanes;
      end
    end
  end

  assign write_data = ahb_hwdata;

  // read data is registered at the end of the address phase
  assign read_enable = transfer & !ahb_hwrite;
  assign read_address = ahb_haddr[11:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= read_enable ? read_data : 32'd0;
    end
  end

  // burst, protection and lock are ignored
  assign unused_control = ^{ahb_htrans[0], ahb_hburst, ahb_hprot, ahb_hmastlock};

endmodule
