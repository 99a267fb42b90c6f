`timescale 1ns/1ps

// Four-phase requester on the register port, with its handshake checks
module sae_reg_master
  import sae_model::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  localparam int ACK_TIMEOUT = 400;

  // Random idle reg_clk cycles before each access
  int idle_max = 0;

  bit armed = 0;
  bit in_access = 0;
  int ack_rises = 0;
  logic last_ack = 0;
  logic [31:0] held_rdata = '0;
  bit held_valid = 0;
  int reset_samples = 0;

  // Timing of the last complete handshake, in reg_clk cycles from the request
  int request_cycles = 0;
  int ack_rise_cycles = 0;
  int ack_fall_cycles = 0;
  longint unsigned completed_accesses = 0;

  initial begin
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  function void drive_idle();
    cfg_req = 1'b0;
    cfg_write = 1'($urandom());
    cfg_addr = 8'($urandom());
    cfg_wdata = $urandom();
  endfunction

  // Requests are served one at a time by the process below. Every call site then holds only
  // a small wait, which keeps the compiled bench small.
  bit request_write[$];
  logic [7:0] request_address[$];
  logic [31:0] request_wdata[$];
  int unsigned posted = 0;
  int unsigned served = 0;
  logic [31:0] served_rdata = '0;
  bit served_completed = 0;

  // One access. completed is 0 when a register-port reset abandoned it.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit completed);
    int unsigned ticket;
    request_write.push_back(write);
    request_address.push_back(address);
    request_wdata.push_back(wdata);
    posted++;
    ticket = posted;
    while (served < ticket)
      @(posedge reg_clk);
    rdata = served_rdata;
    completed = served_completed;
  endtask

  // The request side changes at the falling edge of reg_clk, half a cycle from where the
  // engine samples it
  task automatic perform(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit completed);
    int waited;
    completed = 0;
    rdata = 'x;
    if (idle_max > 0)
      repeat ($urandom_range(idle_max)) @(negedge reg_clk);
    while (reg_rst_n !== 1'b1)
      @(negedge reg_clk);

    // Request
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    in_access = 1;
    ack_rises = 0;
    request_cycles = 0;

    // Acknowledge
    waited = 0;
    forever begin
      @(posedge reg_clk);
      request_cycles++;
      if (reg_rst_n !== 1'b1) begin
        drive_idle();
        in_access = 0;
        return;
      end
      if (cfg_ack === 1'b1)
        break;
      waited++;
      if (waited > ACK_TIMEOUT)
        bench_fail($sformatf("cfg_ack did not rise for the access to %h", address));
    end
    ack_rise_cycles = request_cycles;
    rdata = cfg_rdata;
    held_rdata = cfg_rdata;
    held_valid = !write;
    @(negedge reg_clk);
    cfg_req = 1'b0;

    // Release
    waited = 0;
    forever begin
      @(posedge reg_clk);
      request_cycles++;
      if (reg_rst_n !== 1'b1) begin
        drive_idle();
        held_valid = 0;
        in_access = 0;
        completed = 1;
        return;
      end
      if (cfg_ack === 1'b0)
        break;
      waited++;
      if (waited > ACK_TIMEOUT)
        bench_fail($sformatf("cfg_ack did not fall after the access to %h", address));
    end
    ack_fall_cycles = request_cycles;
    held_valid = 0;
    in_access = 0;
    completed = 1;
    completed_accesses++;
    @(negedge reg_clk);
    drive_idle();
  endtask

  initial begin
    logic [31:0] rdata;
    bit completed;
    forever begin
      @(negedge reg_clk);
      if (request_write.size() > 0) begin
        perform(request_write[0], request_address[0], request_wdata[0], rdata, completed);
        void'(request_write.pop_front());
        void'(request_address.pop_front());
        void'(request_wdata.pop_front());
        served_rdata = rdata;
        served_completed = completed;
        served++;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      // From the first reg_clk edge after reg_rst_n falls, cfg_ack is low
      reset_samples++;
      if (armed && reset_samples >= 2 && cfg_ack !== 1'b0)
        bench_fail("cfg_ack is not low during the register-port reset");
      if (armed && reset_samples >= 2 && cfg_rdata !== 32'h0)
        bench_fail("cfg_rdata is not 0 during the register-port reset");
      held_valid = 0;
    end else begin
      reset_samples = 0;
      if (armed) begin
        if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
          bench_fail("cfg_ack is unknown");
        if (cfg_ack === 1'b1 && last_ack === 1'b0) begin
          if (cfg_req !== 1'b1)
            bench_fail("cfg_ack rose without cfg_req");
          ack_rises++;
          if (ack_rises > 1)
            bench_fail("cfg_ack rose twice for one access");
        end
        if (cfg_ack === 1'b0 && last_ack === 1'b1 && cfg_req === 1'b1)
          bench_fail("cfg_ack fell while cfg_req was high");
        if (held_valid && cfg_ack === 1'b1 && cfg_rdata !== held_rdata)
          bench_fail("cfg_rdata changed while cfg_ack was high");
      end
    end
    last_ack = reg_rst_n === 1'b1 ? cfg_ack : 1'b0;
  end

endmodule
