module cmt_tb_host
  import cmt_tb_pkg::*;
(
  input  logic         clk,
  input  logic         dma_rd_valid,
  output logic         dma_rd_ready,
  input  logic [51:0]  dma_rd_addr,
  input  logic         dma_rd_len,
  input  logic [6:0]   dma_rd_tag,
  output logic         dma_rdata_valid,
  input  logic         dma_rdata_ready,
  output logic [255:0] dma_rdata,
  output logic [6:0]   dma_rdata_tag,
  output logic         dma_rdata_last,
  output logic         dma_rdata_error,
  input  logic         dma_wr_valid,
  output logic         dma_wr_ready,
  input  logic [51:0]  dma_wr_addr,
  input  logic [255:0] dma_wr_data,
  input  logic         dma_wr_last,
  input  logic         dma_wr_poison
);

  typedef struct {
    bit [6:0] tag;
    bit [51:0] address;
    int beats;
    bit [255:0] data[2];
    bit error[2];
    longint due;
  } read_t;

  read_t pending[$];
  bit tag_busy[128] = '{default: 0};
  bit sending = 0;
  read_t active;
  bit rd_shown = 0;
  bit wr_shown = 0;

  // write-back assembly
  bit wr_half = 0;
  bit [51:0] wr_address;
  bit [255:0] wr_beat0;
  bit wr_poison0;
  int reset_cycles = 0;
  int released_edges = 0;   // rising edges since rst_core_n rose, 1 at the first
  bit accepted_since_reset = 0;

  // RESET INPUT
  // As in the requesters: the bench changes rst_core_n just after an edge, a change in the time
  // step of an edge counts from the next edge, and the reset held from time 0 from the second.
  realtime reset_rise_time = 0;
  realtime reset_fall_time = -1;
  bit reset_driven = 0;
  bit pulse_pending = 0;   // a reset pulse fell between two edges

  function automatic bit reset_asserted();
    return core_reset && reset_rise_time > reset_fall_time && reset_rise_time < $realtime && (reset_driven || reset_cycles > 1);
  endfunction

  initial begin
    dma_rd_ready = 0;
    dma_rdata_valid = 0;
    dma_rdata = 0;
    dma_rdata_tag = 0;
    dma_rdata_last = 0;
    dma_rdata_error = 0;
    dma_wr_ready = 0;
  end

  function automatic void accept_read();
    read_t read;
    bit [511:0] line;
    bit [51:0] offset;
    bit [21:0] page;
    bit known;
    bit [39:0] frame;
    bit [1:0] error_beats;

    read.tag = dma_rd_tag;
    read.address = dma_rd_addr;
    read.beats = dma_rd_len ? 2 : 1;
    if (tag_busy[dma_rd_tag]) fail($sformatf("DMA read tag %h reused before its last beat", dma_rd_tag));
    tag_busy[dma_rd_tag] = 1;

    // request checks
    if (dma_rd_len) begin
      if (dma_rd_addr[5:0] != 0) fail($sformatf("line read address %h not 64-byte aligned", dma_rd_addr));
      if (dma_rd_tag[3:0] > 7) fail($sformatf("line read with tag %h of a write-back buffer", dma_rd_tag));
      frame = dma_rd_addr[51:12];
      page = model.page_from_frame(frame, known);
      if (!known) fail($sformatf("line read address %h is in no mapped frame", dma_rd_addr));
      else if (32'(page) % NUM_BANKS != 32'(dma_rd_tag[6:4]))
        fail($sformatf("line read of page %h carries the tag %h of another bank", page, dma_rd_tag));
      host_line_reads[dma_rd_addr[51:6]]++;
      // A line read waits until the last beat of that line's write-back has been taken.
      if ((wr_half && wr_address[51:6] == dma_rd_addr[51:6]) ||
          (dma_wr_valid && !dma_wr_ready && dma_wr_addr[51:6] == dma_rd_addr[51:6]))
        fail($sformatf("line read of %h taken while the write-back of that line waits at dma_wr", dma_rd_addr));
    end else begin
      offset = dma_rd_addr - model.table_base();
      if (dma_rd_addr[2:0] != 0 || dma_rd_addr < model.table_base() || offset >= TABLE_SPAN)
        fail($sformatf("one-beat read at %h is no table entry", dma_rd_addr));
      if (dma_rd_tag[3:0] > 9) fail($sformatf("table read with local tag %0d", dma_rd_tag[3:0]));
      page = offset[24:3];
      if (32'(page) % NUM_BANKS != 32'(dma_rd_tag[6:4]))
        fail($sformatf("table read of page %h carries the tag %h of another bank", page, dma_rd_tag));
      host_table_reads[page]++;
    end

    // data at acceptance, so a read accepted after a write-back sees it
    line = model.host_read(dma_rd_addr[51:6]);
    if (dma_rd_len) begin
      read.data[0] = line[255:0];
      read.data[1] = line[511:256];
    end else begin
      read.data[0] = {{6{32'($urandom)}}, line[64*dma_rd_addr[5:3] +: 64]};
    end
    error_beats = 0;
    if (host_error_on_poison && dma_rd_len && model.host_poison.exists(dma_rd_addr[51:6])) error_beats = 2'b11;
    if (host_error_beats.exists(dma_rd_addr)) begin
      error_beats |= host_error_beats[dma_rd_addr];
      host_error_beats.delete(dma_rd_addr);
    end
    read.error[0] = error_beats[0];
    read.error[1] = error_beats[1];

    // A failed beat carries no valid data, so nothing of it may reach the cache.
    for (int k = 0; k < 2; k++) if (read.error[k]) read.data[k] = {8{32'($urandom)}};
    read.due = cycle + $urandom_range(host_latency_max, host_latency_min);
    pending.push_back(read);
  endfunction

  always @(posedge clk) begin
    int ready_count;
    int pick;
    bit [511:0] line;
    string message;

    // From the first edge at which rst_core_n is low, dma_rd_valid, dma_wr_valid and
    // dma_rdata_ready are low, so no transfer completes at the DMA port.
    if (core_reset || pulse_pending) begin
      reset_cycles++;
      released_edges = pulse_pending ? 1 : 0;
      pulse_pending = 0;
      accepted_since_reset = 0;
      if (reset_asserted()) begin
        if (dma_rd_valid && dma_rd_ready) fail($sformatf("DMA read request taken at edge %0d of the core reset", reset_cycles));
        else if (dma_rd_valid) fail($sformatf("dma_rd_valid high at edge %0d of the core reset", reset_cycles));
        if (dma_wr_valid && dma_wr_ready) fail($sformatf("write-back beat taken at edge %0d of the core reset", reset_cycles));
        else if (dma_wr_valid) fail($sformatf("dma_wr_valid high at edge %0d of the core reset", reset_cycles));
        if (dma_rdata_valid && dma_rdata_ready) fail($sformatf("read data beat taken at edge %0d of the core reset", reset_cycles));
        else if (dma_rdata_ready) fail($sformatf("dma_rdata_ready high at edge %0d of the core reset", reset_cycles));
      end
      pending.delete();
      foreach (tag_busy[k]) tag_busy[k] = 0;
      sending = 0;
      wr_half = 0;
      rd_shown = 0;
      wr_shown = 0;
      dma_rdata_valid <= 0;
      dma_rdata_last <= 0;
      dma_rdata_error <= 0;
      dma_rd_ready <= 0;
      dma_wr_ready <= 0;
    end else begin
      reset_cycles = 0;

      // READ DATA ACCEPTANCE
      // dma_rdata_ready starts again at the sixth or seventh edge after rst_core_n rises. One of
      // those edges sets it, so it is still low when sampled at edges 1 to 6 and high from 8 on.
      if (released_edges < 1000) released_edges++;
      if (dma_rdata_valid && !dma_rdata_ready) fail("read data held back by dma_rdata_ready");
      if (dma_rdata_ready && released_edges <= 6)
        fail($sformatf("dma_rdata_ready high at edge %0d after rst_core_n rose, before the seventh", released_edges));
      if (!dma_rdata_ready && released_edges >= 8)
        fail($sformatf("dma_rdata_ready low at edge %0d after rst_core_n rose", released_edges));

      // No read or write-back is sent before the sweep ends. After a core reset nothing is
      // cached and no line is dirty, so each needs a request taken after the sweep. The sweep
      // takes 128 cycles, so a request taken sooner is the requester's failure and does not count.
      for (int p = 0; p < NUM_PORTS; p++) if (outstanding[p] > 0 && released_edges > 128) accepted_since_reset = 1;
      if ((dma_rd_valid || dma_wr_valid) && !accepted_since_reset)
        fail($sformatf("%s at edge %0d after rst_core_n rose, before any request was taken",
                       dma_rd_valid ? "DMA read request" : "write-back", released_edges));

      // WRITE-BACK BEATS
      if (dma_wr_valid && !wr_shown && !wr_half) begin
        if (!host_wr_first_valid.exists(dma_wr_addr[51:6])) host_wr_first_valid[dma_wr_addr[51:6]] = cycle;
      end
      wr_shown = dma_wr_valid && !dma_wr_ready;
      if (dma_wr_valid && dma_wr_ready) begin
        if (dma_wr_addr[5:0] != 0) fail($sformatf("write-back address %h not 64-byte aligned", dma_wr_addr));
        if (!wr_half) begin
          if (dma_wr_last) fail("write-back line of one beat");
          wr_half = 1;
          wr_address = dma_wr_addr;
          wr_beat0 = dma_wr_data;
          wr_poison0 = dma_wr_poison;
        end else begin
          wr_half = 0;
          if (!dma_wr_last) fail("write-back beat 1 without dma_wr_last");
          if (dma_wr_addr != wr_address) fail("write-back beats with different addresses");
          if (dma_wr_poison != wr_poison0) fail("write-back beats with different poison");
          line = {dma_wr_data, wr_beat0};
          if (!dma_wr_poison) begin
            message = model.check_writeback(wr_address[51:6], line);
            if (message != "") fail(message);
          end
          model.host_write(wr_address[51:6], line, dma_wr_poison);
          if (dma_wr_poison) host_wr_poison_seen[wr_address[51:6]] = 1;
          host_wr_count++;
          if (host_wr_lines_left > 0) host_wr_lines_left--;
        end
      end

      // READ REQUESTS
      if (dma_rd_valid && !rd_shown) host_rd_first_valid[dma_rd_addr] = cycle;
      rd_shown = dma_rd_valid && !dma_rd_ready;
      if (dma_rd_valid && dma_rd_ready) accept_read();

      // READ DATA, ANY ORDER, BEATS OF ONE READ TOGETHER
      if (sending) begin
        sending = 0;
        dma_rdata_valid <= 1;
        dma_rdata <= active.data[1];
        dma_rdata_tag <= active.tag;
        dma_rdata_last <= 1;
        dma_rdata_error <= active.error[1];
        tag_busy[active.tag] = 0;
      end else begin
        ready_count = 0;
        foreach (pending[k]) if (pending[k].due <= cycle && !host_hold.exists(pending[k].address)) ready_count++;
        if (ready_count > 0) begin
          pick = $urandom_range(ready_count - 1);
          foreach (pending[k]) begin
            if (pending[k].due <= cycle && !host_hold.exists(pending[k].address)) begin
              if (pick == 0) begin
                active = pending[k];
                pending.delete(k);
                break;
              end
              pick--;
            end
          end
          dma_rdata_valid <= 1;
          dma_rdata <= active.data[0];
          dma_rdata_tag <= active.tag;
          dma_rdata_last <= active.beats == 1;
          dma_rdata_error <= active.error[0];
          if (active.beats == 1) tag_busy[active.tag] = 0;
          else sending = 1;
        end else begin
          dma_rdata_valid <= 0;
          dma_rdata_last <= 0;
          dma_rdata_error <= 0;
          dma_rdata <= {8{32'($urandom)}};
        end
      end
      host_reads_pending = pending.size() + (sending ? 1 : 0);
      host_busy = host_reads_pending > 0 || wr_half || dma_wr_valid;

      // BACK-PRESSURE
      dma_rd_ready <= $urandom_range(99) < host_rd_ready_percent;
      dma_wr_ready <= !host_wr_stall && host_wr_lines_left != 0 && $urandom_range(99) < host_wr_ready_percent;
    end
  end

  // Times of the reset's changes for reset_asserted. These processes come after the agent's
  // others, so that the random streams of those keep their seeds.
  always @(posedge core_reset) begin
    reset_rise_time = $realtime;
    reset_driven = 1;
  end

  // A reset pulse between two edges resets the DMA engine too. It drops its ready and valid
  // signals at once and forgets the reads it holds, as after any core reset.
  always @(negedge core_reset) begin
    reset_fall_time = $realtime;
    if (reset_driven && reset_cycles == 0) begin
      pulse_pending = 1;
      dma_rd_ready = 0;
      dma_wr_ready = 0;
      dma_rdata_valid = 0;
      dma_rdata_last = 0;
      dma_rdata_error = 0;
    end
  end

endmodule
