// Behavioural 256x32 dual-port SRAM

module sky130_sram_1kbyte_1rw1r_32x256_8 #(
  // Same parameters as the kit's model, so that a wrapper may override any of them
  parameter NUM_WMASKS = 4,
  parameter DATA_WIDTH = 32,
  parameter ADDR_WIDTH = 8,
  parameter RAM_DEPTH = 1 << ADDR_WIDTH,
  parameter DELAY = 3,
  parameter VERBOSE = 1,
  parameter T_HOLD = 1
) (
  input clk0,
  input csb0,
  input web0,
  input [NUM_WMASKS-1:0] wmask0,
  input [ADDR_WIDTH-1:0] addr0,
  input [DATA_WIDTH-1:0] din0,
  output reg [DATA_WIDTH-1:0] dout0,
  input clk1,
  input csb1,
  input [ADDR_WIDTH-1:0] addr1,
  output reg [DATA_WIDTH-1:0] dout1
);

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg csb0_reg;
  reg web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;
  reg collision;

  // Capture both ports
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    collision <= !csb1 && !csb0 && !web0 && addr1 == addr0;
  end

  // Perform port 0 at the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int i = 0; i < NUM_WMASKS; i++)
        if (wmask0_reg[i])
          mem[addr0_reg][8 * i +: 8] <= din0_reg[8 * i +: 8];
    end
    if (!csb0_reg && web0_reg)
      dout0 <= mem[addr0_reg];
  end

  // Perform port 1 at the falling edge; a read that meets a same-edge write returns the inverse
  always @(negedge clk1) begin
    if (!csb1_reg)
      dout1 <= collision ? ~mem[addr1_reg] : mem[addr1_reg];
  end

endmodule
