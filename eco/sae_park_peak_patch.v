// Revision 1 logic added to the register block of the routed 1.0 netlist. It holds the
// PARK_PEAK register and ORs its read, and the new ID bit, into the next value of the read
// data register. Its inputs are nets of the 1.0 netlist: the inverted outputs (QN) of the flops
// that it reads, and the old next value (D) of each read data bit that changes.
module sae_park_peak_patch (
  input        clk,
  input        reset_qn,
  input  [6:0] parked_count_qn,
  input        clear_qn,
  input        request_sync_qn,
  input        port_alive_qn,
  input        acknowledge_level_qn,
  input        command_write_qn,
  input  [5:0] command_index_qn,
  input  [6:0] rdata_d_old,
  input        rdata8_d_old,
  output [6:0] rdata_d,
  output       rdata8_d
);

  localparam [5:0] ID = 6'd0;
  localparam [5:0] PARK_PEAK = 6'd8;

  // Flop outputs
  wire       reset_n = ~reset_qn;
  wire [6:0] parked_count = ~parked_count_qn;
  wire       clear = ~clear_qn;
  wire [5:0] command_index = ~command_index_qn;
  wire       access = ~request_sync_qn & acknowledge_level_qn & ~port_alive_qn;
  wire       read_access = reset_n & access & command_write_qn;

  // Parking peak
  reg [6:0] parked_peak;

  always @(posedge clk) begin
    if (!reset_n)
      parked_peak <= 7'd0;
    else if (clear)
      parked_peak <= parked_count;
    else if (parked_count > parked_peak)
      parked_peak <= parked_count;
  end

  // Read data
  // The old read map gives 0 at index 8 and 0 in ID[8], so an OR adds the new values.
  wire peak_read = read_access & (command_index == PARK_PEAK);
  wire id_read = read_access & (command_index == ID);

  assign rdata_d = rdata_d_old | ({7{peak_read}} & parked_peak);
  assign rdata8_d = rdata8_d_old | id_read;

endmodule
