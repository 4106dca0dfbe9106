// -----------------------------------------------------------------------------
// sram_hold_models.v
// SRAM macro models that hold read data, for activity runs
// -----------------------------------------------------------------------------

// The bench's models drop read data to X at every rising port clock and give
// the word at the falling edge. In a four-state run every read then passes
// through X, so the activity counts no toggle on the read data nets at all.
// These models keep the last word until the next read ends, as the macro's
// output latches do, and behave as the bench's models otherwise.

module sram_hold_model #(
  parameter int ADDRESS_BITS = 8
) (
  input  wire                    clk0,
  input  wire                    csb0,
  input  wire                    web0,
  input  wire [3:0]              wmask0,
  input  wire [ADDRESS_BITS-1:0] addr0,
  input  wire [31:0]             din0,
  output reg  [31:0]             dout0,
  input  wire                    clk1,
  input  wire                    csb1,
  input  wire [ADDRESS_BITS-1:0] addr1,
  output reg  [31:0]             dout1
);

  reg [31:0] memory [0:(1 << ADDRESS_BITS) - 1];

  reg                    select0;
  reg                    write0;
  reg [3:0]              mask0;
  reg [ADDRESS_BITS-1:0] address0;
  reg [31:0]             data0;
  reg                    select1;
  reg [ADDRESS_BITS-1:0] address1;

  // ---- Port 0, read and write --------------------------------------------------
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      select0  <= ~csb0;
      write0   <= ~web0;
      mask0    <= wmask0;
      address0 <= addr0;
      data0    <= din0;
    end else if (select0 && write0) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (mask0[byte_index]) begin
          memory[address0][8*byte_index +: 8] <= data0[8*byte_index +: 8];
        end
      end
    end else if (select0) begin
      dout0 <= memory[address0];
    end
  end

  // ---- Port 1, read only -------------------------------------------------------
  // A read of the word that port 0 writes in the same cycle stays undefined.
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      select1  <= ~csb1;
      address1 <= addr1;
    end else if (select1 && select0 && write0 && address0 == address1) begin
      dout1 <= 32'bx;
    end else if (select1) begin
      dout1 <= memory[address1];
    end
  end

endmodule

// ---- Macros -------------------------------------------------------------------

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output wire [31:0] dout1
);

  sram_hold_model #(.ADDRESS_BITS(8)) u_model (.*);

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output wire [31:0] dout1
);

  sram_hold_model #(.ADDRESS_BITS(9)) u_model (.*);

endmodule
