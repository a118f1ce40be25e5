module cmt_tb_cfg_master
  import cmt_tb_pkg::*;
(
  input  logic        clk,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  localparam int TIMEOUT = 4000;   // clk_cfg cycles

  typedef enum int {IDLE, WAIT_ACK, WAIT_DROP} state_t;

  // access posted by the tasks below
  bit start = 0;
  bit command_write = 0;
  bit [7:0] command_address = 0;
  bit [31:0] command_data = 0;
  bit finished = 0;
  bit completed = 0;
  bit [31:0] result = 0;

  state_t state = IDLE;
  int waited = 0;
  bit ack_seen = 0;
  bit [31:0] held = 0;
  int reset_cycles = 0;
  bit req_since_reset = 0;  // cfg_req high at an edge since rst_cfg_n rose
  bit launch = 0;           // the posted access starts with the release of rst_cfg_n

  // RESET INPUT
  // The bench drives rst_cfg_n (and cfg_reset with it) as an input of clk_cfg, just after an
  // edge. As in the requesters, a change in the time step of an edge counts from the next edge,
  // and the reset held from time 0 from the second.
  realtime reset_rise_time = 0;
  realtime reset_fall_time = -1;
  bit reset_driven = 0;

  function automatic bit reset_asserted();
    return cfg_reset && reset_rise_time > reset_fall_time && reset_rise_time < $realtime && (reset_driven || reset_cycles > 1);
  endfunction

  initial begin
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
  end

  always @(posedge clk) begin
    // From the first edge at which rst_cfg_n is low, cfg_ack is low, so no access completes.
    if (cfg_reset) begin
      reset_cycles++;
      if (reset_asserted() && cfg_ack) begin
        if (cfg_req) fail($sformatf("access to %h acknowledged at edge %0d of the clk_cfg reset", cfg_addr, reset_cycles));
        else fail($sformatf("cfg_ack high at edge %0d of the clk_cfg reset", reset_cycles));
      end
      if (state != IDLE) begin
        finished = 1;
        completed = 0;
      end
      state = IDLE;
      start = 0;
      ack_seen = 0;
      req_since_reset = 0;
      cfg_req <= 0;

      // An access posted with post_at_release raises cfg_req at the edge after which the bench
      // releases rst_cfg_n, so it starts in the first clk_cfg cycle after the reset.
      if (launch) begin
        launch = 0;
        cfg_req <= 1;
        cfg_write <= command_write;
        cfg_addr <= command_address;
        cfg_wdata <= command_data;
        waited = 0;
        state = WAIT_ACK;
      end
    end else begin
      reset_cycles = 0;

      // HANDSHAKE MONITOR
      // After the reset cfg_ack starts again only with the completion of an access whose
      // cfg_req is seen high after rst_cfg_n rises.
      if (cfg_ack && !req_since_reset) fail("cfg_ack high after the clk_cfg reset before any access started after it");
      if (cfg_req) req_since_reset = 1;
      if (cfg_ack && !ack_seen && !cfg_req) fail("cfg_ack rose without cfg_req");
      if (cfg_ack && ack_seen && cfg_rdata != held) fail("cfg_rdata changed while cfg_ack was high");
      ack_seen = cfg_ack;
      held = cfg_rdata;

      // FOUR-PHASE MASTER
      waited++;
      case (state)
        IDLE: begin
          waited = 0;
          if (start) begin
            start = 0;
            cfg_req <= 1;
            cfg_write <= command_write;
            cfg_addr <= command_address;
            cfg_wdata <= command_data;
            state = WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (cfg_ack && cfg_req) begin
            result = cfg_rdata;
            if (command_write) model.write_register(command_address, command_data);
            cfg_req <= 0;
            waited = 0;
            state = WAIT_DROP;
          end else if (waited > TIMEOUT) fail($sformatf("register access to %h not acknowledged", command_address));
        end
        WAIT_DROP: begin
          if (!cfg_ack) begin
            finished = 1;
            completed = 1;
            state = IDLE;
          end else if (waited > TIMEOUT) fail($sformatf("cfg_ack of the access to %h did not fall", command_address));
        end
      endcase
    end
  end

  // One four-phase access. done is 0 when a clk_cfg reset ends it.
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data, output bit [31:0] rdata,
                        output bit done);
    while (cfg_reset) @(posedge clk);
    command_write = write;
    command_address = address;
    command_data = data;
    finished = 0;
    start = 1;
    while (!finished) @(posedge clk);
    rdata = result;
    done = completed;
  endtask

  // Posts an access, during the clk_cfg reset, to start with its release: the bench then
  // releases rst_cfg_n just after the next edge, and wait_finished gives the outcome.
  function automatic void post_at_release(input bit write, input bit [7:0] address, input bit [31:0] data);
    if (!cfg_reset) fail("access posted for the release of rst_cfg_n outside the reset");
    command_write = write;
    command_address = address;
    command_data = data;
    finished = 0;
    launch = 1;
  endfunction

  task automatic wait_finished(output bit [31:0] rdata, output bit done);
    while (!finished) @(posedge clk);
    rdata = result;
    done = completed;
  endtask

  task automatic read(input bit [7:0] address, output bit [31:0] rdata);
    bit done;
    access(0, address, 0, rdata, done);
    if (!done) fail($sformatf("register read of %h did not complete", address));
  endtask

  task automatic write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit done;
    access(1, address, data, rdata, done);
    if (!done) fail($sformatf("register write of %h did not complete", address));
  endtask

  // Times of the reset's changes for reset_asserted. These processes come after the agent's
  // others, so that the random streams of those keep their seeds.
  always @(posedge cfg_reset) begin
    reset_rise_time = $realtime;
    reset_driven = 1;
  end

  always @(negedge cfg_reset) reset_fall_time = $realtime;

endmodule
