// ==============================================================================
// bank_array.sv   four data banks with fill-over-read arbitration
// ==============================================================================

module bank_array
  import sddmm_pkg::*;
(
  input  logic [BANKS-1:0]             bank_clk,

  input  logic                         read_valid,
  input  logic [BANK_SELECT_BITS-1:0]  read_bank,
  input  logic [BANK_ADDRESS_BITS-1:0] read_address,
  output logic                         read_blocked,

  input  logic                         write_valid,
  input  logic [BANK_SELECT_BITS-1:0]  write_bank,
  input  logic [BANK_ADDRESS_BITS-1:0] write_address,
  input  logic [WORD_BITS-1:0]         write_data,

  input  logic [BANK_SELECT_BITS-1:0]  data_bank,
  output logic [WORD_BITS-1:0]         read_data
);

  // ------------------------------------------------------------------------------
  // Arbitration
  // ------------------------------------------------------------------------------

  // A fill write takes its bank. A read of the same bank in that cycle is lost
  // and the issue logic repeats it in the next cycle.
  logic [BANKS-1:0]             select_write;
  logic [BANKS-1:0]             select_read;
  logic [BANKS-1:0]             chip_enable;
  logic [BANK_ADDRESS_BITS-1:0] address [BANKS];
  logic [WORD_BITS-1:0]         bank_data [BANKS];

  assign read_blocked = read_valid & write_valid & (read_bank == write_bank);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_select
    assign select_write[bank] = write_valid & (write_bank == bank);
    assign select_read[bank]  = read_valid & (read_bank == bank);
    assign chip_enable[bank]  = select_write[bank] | select_read[bank];
    assign address[bank]      = select_write[bank] ? write_address : read_address;
  end

  // ------------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------------

  bank_ram u_bank0 (
    .clk   (bank_clk[0]),
    .ce    (chip_enable[0]),
    .we    (select_write[0]),
    .addr  (address[0]),
    .wdata (write_data),
    .rdata (bank_data[0])
  );

  bank_ram u_bank1 (
    .clk   (bank_clk[1]),
    .ce    (chip_enable[1]),
    .we    (select_write[1]),
    .addr  (address[1]),
    .wdata (write_data),
    .rdata (bank_data[1])
  );

  bank_ram u_bank2 (
    .clk   (bank_clk[2]),
    .ce    (chip_enable[2]),
    .we    (select_write[2]),
    .addr  (address[2]),
    .wdata (write_data),
    .rdata (bank_data[2])
  );

  bank_ram u_bank3 (
    .clk   (bank_clk[3]),
    .ce    (chip_enable[3]),
    .we    (select_write[3]),
    .addr  (address[3]),
    .wdata (write_data),
    .rdata (bank_data[3])
  );

  // ------------------------------------------------------------------------------
  // Read select
  // ------------------------------------------------------------------------------

  // data_bank is the bank read in the previous cycle, from a flop of the issue
  // logic, so the select is settled long before the macro output.
  always_comb begin
    case (data_bank)
      2'd0:    read_data = bank_data[0];
      2'd1:    read_data = bank_data[1];
      2'd2:    read_data = bank_data[2];
      default: read_data = bank_data[3];
    endcase
  end

endmodule
