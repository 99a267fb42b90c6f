// Register block and the four-phase crossing from the register port. The reg_clk front end takes
// a request, holds its command in registers and raises a request level. The core side sees the
// level through a synchronizer, performs the access once and raises an acknowledge level that
// crosses back, and the front end then raises cfg_ack with the read data. The command and the
// read data stay stable while the levels cross, so they need no synchronizer of their own.
module sae_regs #(
  parameter LANES = 16
) (
  input             reg_clk,
  input             reg_reset_n,
  input             reg_core_reset_n,
  input             cfg_req,
  input             cfg_write,
  input      [7:0]  cfg_addr,
  input      [31:0] cfg_wdata,
  output reg        cfg_ack,
  output reg [31:0] cfg_rdata,

  input             clk,
  input             reset_n,
  output reg [15:0] flits,
  output     [25:0] drain_base,
  output reg        flush,

  input      [1:0]  bank_state0,
  input      [1:0]  bank_state1,
  input      [6:0]  parked_count,
  input             stuck,
  input             overrun,
  input      [1:0]  flit_done,
  input      [4:0]  flit_dropped,
  input             record_done
);

  localparam [7:0] LANE_COUNT = LANES;

  localparam [5:0] ID = 6'd0;
  localparam [5:0] CTRL = 6'd1;
  localparam [5:0] FLITS = 6'd2;
  localparam [5:0] DRAIN_BASE_LO = 6'd3;
  localparam [5:0] DRAIN_BASE_HI = 6'd4;
  localparam [5:0] STATUS = 6'd5;
  localparam [5:0] DROPPED = 6'd6;
  localparam [5:0] EPOCHS = 6'd7;

  // Port input registers
  reg        request_in;
  reg        write_in;
  reg [7:2]  address_in;
  reg [31:0] wdata_in;

  always @(posedge reg_clk) begin
    if (!reg_reset_n)
      request_in <= 1'b0;
    else
      request_in <= cfg_req;
  end

  always @(posedge reg_clk) begin
    write_in <= cfg_write;
    address_in <= cfg_addr[7:2];
    wdata_in <= cfg_wdata;
  end

  // Front end handshake
  reg        request_level;
  reg        command_write;
  reg [5:0]  command_index;
  reg [31:0] command_wdata;
  reg        acknowledge_level;
  reg [31:0] core_rdata;
  wire       acknowledge_sync;

  // A new request waits for the core acknowledge to fall, which also covers the first access
  // after a register-port reset that abandoned one in progress.
  wire start = request_in & ~request_level & ~acknowledge_sync & ~cfg_ack;

  // The acknowledge counts only while the core reset, synchronized to reg_clk, is released, so a
  // request stays up through a core reset and the core performs it again after its release. Both
  // synchronizers have two stages, so the first acknowledge taken after a core reset was sampled
  // with rst_n already high, when the core had long cleared its level, and it can only come from
  // an access performed after the release.
  wire acknowledge_taken = acknowledge_sync & reg_core_reset_n;

  always @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request_level <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      if (start)
        request_level <= 1'b1;
      else if (acknowledge_taken)
        request_level <= 1'b0;
      if (request_level & acknowledge_taken) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= core_rdata;
      end else if (!request_in) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (start) begin
      command_write <= write_in;
      command_index <= address_in;
      command_wdata <= wdata_in;
    end
  end

  sae_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(reg_clk),
    .d(acknowledge_level),
    .q(acknowledge_sync)
  );

  // Core side handshake
  wire request_sync;

  sae_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(request_level),
    .q(request_sync)
  );

  // The request flop is unknown until the register port has seen a clock edge in reset, which
  // can come after the core leaves its own reset, so the core side ignores the request level until
  // the port's synchronized reset has been seen released.
  wire port_alive;

  sae_sync #(
    .WIDTH(1)
  ) u_port_alive_sync (
    .clk(clk),
    .d(reg_reset_n),
    .q(port_alive)
  );

  wire access = request_sync & ~acknowledge_level & port_alive;
  wire write_access = access & command_write;
  reg [31:0] read_value;

  always @(posedge clk) begin
    if (!reset_n) begin
      acknowledge_level <= 1'b0;
      core_rdata <= 32'd0;
    end else begin
      if (access)
        acknowledge_level <= 1'b1;
      else if (!request_sync)
        acknowledge_level <= 1'b0;
      if (access)
        core_rdata <= command_write ? 32'd0 : read_value;
    end
  end

  // Control registers
  reg        clear;
  reg [17:0] base_low;
  reg [7:0]  base_high;

  always @(posedge clk) begin
    if (!reset_n) begin
      flush <= 1'b0;
      clear <= 1'b0;
      flits <= 16'd128;
      base_low <= 18'd0;
      base_high <= 8'd0;
    end else begin
      flush <= write_access & (command_index == CTRL) & command_wdata[0];
      clear <= write_access & (command_index == CTRL) & command_wdata[1];
      if (write_access & (command_index == FLITS))
        flits <= (command_wdata[15:0] == 16'd0) ? 16'd1 : command_wdata[15:0];
      if (write_access & (command_index == DRAIN_BASE_LO))
        base_low <= command_wdata[31:14];
      if (write_access & (command_index == DRAIN_BASE_HI))
        base_high <= command_wdata[7:0];
    end
  end

  assign drain_base = {base_high, base_low};

  // Status and counters. An event at the same edge as CLEAR keeps its sticky bit set. The
  // overrun is held by the ingress until the core reset, so CLEAR does not reach it.
  reg        range_sticky;
  reg        flushed_sticky;
  reg [31:0] dropped_total;
  reg [31:0] epoch_total;

  wire        flit_counted = flit_done != 2'b00;
  wire        range_event = flit_counted & (flit_dropped != 5'd0);
  wire [32:0] dropped_sum = {1'b0, dropped_total} + {28'd0, flit_dropped};

  always @(posedge clk) begin
    if (!reset_n) begin
      range_sticky <= 1'b0;
      flushed_sticky <= 1'b0;
      dropped_total <= 32'd0;
      epoch_total <= 32'd0;
    end else begin
      range_sticky <= range_event | (range_sticky & ~clear);
      flushed_sticky <= flush | (flushed_sticky & ~clear);
      if (flit_counted)
        dropped_total <= dropped_sum[32] ? 32'hFFFF_FFFF : dropped_sum[31:0];
      if (record_done)
        epoch_total <= epoch_total + 32'd1;
    end
  end

  // Read map
  always @(*) begin
    case (command_index)
      ID: read_value = {24'h5AE100, LANE_COUNT};
      FLITS: read_value = {16'd0, flits};
      DRAIN_BASE_LO: read_value = {base_low, 14'd0};
      DRAIN_BASE_HI: read_value = {24'd0, base_high};
      STATUS: read_value = {12'd0, flushed_sticky, range_sticky, overrun, stuck, 5'd0,
                            parked_count, bank_state1, bank_state0};
      DROPPED: read_value = dropped_total;
      EPOCHS: read_value = epoch_total;
      default: read_value = 32'd0;
    endcase
  end

endmodule
