// ---------------------------------------------------------------------------
// top_core.sv: bank array, read sequencer and frame builder
// ---------------------------------------------------------------------------

module top_core (
  input  logic                  core_clk,
  input  logic                  core_rst_n_sync,
  input  logic                  scan_en,
  input  logic                  scan_mode,

  // Lane bank writes and section status
  input  logic [7:0]            bw_valid,
  input  logic [7:0]            bw_bank,
  input  logic [7:0][7:0]       bw_addr,
  input  logic [7:0][255:0]     bw_data,
  input  logic [7:0]            sec_first,
  input  logic [7:0]            sec_last,
  input  logic [7:0][1:0]       sec_stream,
  input  logic [7:0][3:0]       sec_tag,
  input  logic [7:0][8:0]       sec_prbs,
  input  logic [7:0]            sec_online,
  output logic [7:0]            rel_valid,
  output logic [7:0]            rel_bank,

  // Symbol strobe
  input  logic                  sym_strobe,
  input  logic [23:0]           sym_num,

  // Configuration
  input  logic                  commit_pending,
  input  logic [13:0]           next_mtu,
  input  logic [47:0]           next_dst_mac,
  input  logic [47:0]           next_src_mac,
  input  logic [15:0]           next_vlan_tci,
  input  logic [15:0]           next_overdue,
  output logic                  commit_take,
  output logic                  sched_page,
  input  logic                  sched_wr_req,
  input  logic [6:0]            sched_wr_addr,
  input  logic [63:0]           sched_wr_data,
  output logic                  sched_wr_gnt,

  // Counters
  output logic [15:0]           cnt_skipped,
  output logic [15:0]           cnt_overdue,
  output logic [15:0]           cnt_stale,
  output logic [15:0]           cnt_aborted,
  output logic [15:0]           cnt_strobe_overflow,

  // Egress FIFO write side
  output logic [7:0]            fifo_wen,
  output logic [7:0][5:0]       fifo_waddr,
  output logic [511:0]          fifo_wdata,
  output logic [511:0]          fifo_wmask,
  output logic [6:0]            fifo_wr_ptr,
  output logic                  frame_push,
  output logic [13:0]           frame_len,
  input  logic [6:0]            fifo_rd_ptr,
  input  logic                  egress_abort
);

  logic read_clk;
  logic read_enable;
  logic sequencer_clk;
  logic sequencer_enable;

  // ---------------------------------------------------------------------------
  // Bank write stages
  // ---------------------------------------------------------------------------

  logic [7:0]        stage1_valid;
  logic [7:0]        stage1_bank;
  logic [7:0]        online;
  logic [7:0]        stage2_valid;
  logic [7:0]        stage2_bank;
  logic [7:0][7:0]   stage2_addr;
  logic [7:0][255:0] stage2_data;
  logic [7:0]        stage2_first;
  logic [7:0]        stage2_last;
  logic [7:0][1:0]   stage2_stream;
  logic [7:0][3:0]   stage2_tag;
  logic [7:0][8:0]   stage2_prbs;

  for (genvar l = 0; l < 8; l++) begin : g_write
    top_write_stage u_write_stage (
      .clk           (core_clk),
      .rst_n         (core_rst_n_sync),
      .bw_valid      (bw_valid[l]),
      .bw_bank       (bw_bank[l]),
      .bw_addr       (bw_addr[l]),
      .bw_data       (bw_data[l]),
      .sec_first     (sec_first[l]),
      .sec_last      (sec_last[l]),
      .sec_stream    (sec_stream[l]),
      .sec_tag       (sec_tag[l]),
      .sec_prbs      (sec_prbs[l]),
      .sec_online    (sec_online[l]),
      .stage1_valid  (stage1_valid[l]),
      .stage1_bank   (stage1_bank[l]),
      .online        (online[l]),
      .stage2_valid  (stage2_valid[l]),
      .stage2_bank   (stage2_bank[l]),
      .stage2_addr   (stage2_addr[l]),
      .stage2_data   (stage2_data[l]),
      .stage2_first  (stage2_first[l]),
      .stage2_last   (stage2_last[l]),
      .stage2_stream (stage2_stream[l]),
      .stage2_tag    (stage2_tag[l]),
      .stage2_prbs   (stage2_prbs[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Bank trackers
  // ---------------------------------------------------------------------------

  logic [15:0]      bank_write;
  logic [15:0]      bank_release;
  logic [15:0]      occupied;
  logic [15:0]      closed;
  logic [15:0][1:0] stream;
  logic [15:0][3:0] tag;
  logic [15:0][8:0] prbs;

  for (genvar b = 0; b < 16; b++) begin : g_tracker
    assign bank_write[b]   = stage2_valid[b/2] && (stage2_bank[b/2] == b[0]);
    assign bank_release[b] = rel_valid[b/2] && (rel_bank[b/2] == b[0]);

    top_bank_tracker u_tracker (
      .clk          (core_clk),
      .rst_n        (core_rst_n_sync),
      .write        (bank_write[b]),
      .write_first  (stage2_first[b/2]),
      .write_last   (stage2_last[b/2]),
      .write_stream (stage2_stream[b/2]),
      .write_tag    (stage2_tag[b/2]),
      .write_prbs   (stage2_prbs[b/2]),
      .release_bank (bank_release[b]),
      .occupied     (occupied[b]),
      .closed       (closed[b]),
      .stream       (stream[b]),
      .tag          (tag[b]),
      .prbs         (prbs[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Strobe queue
  // ---------------------------------------------------------------------------

  logic        strobe_valid;
  logic [23:0] strobe_number;
  logic        strobe_pop;

  top_strobe_queue u_strobe_queue (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .strobe         (sym_strobe),
    .number         (sym_num),
    .pop            (strobe_pop),
    .valid          (strobe_valid),
    .head           (strobe_number),
    .overflow_count (cnt_strobe_overflow)
  );

  // ---------------------------------------------------------------------------
  // Read path and sequencer clock gates
  // ---------------------------------------------------------------------------

  logic sequencer_busy;
  logic loop_active;
  logic builder_busy;
  logic desc_valid;
  logic schedule_read;

  // Both gates are held open in reset so that every register behind them
  // sees the synchronous reset. The read path opens only for a descriptor,
  // a schedule access, a bank write or a frame in flight, so a walk that
  // waits at an empty bank clocks the sequencer alone.
  assign read_enable      = !core_rst_n_sync || desc_valid || loop_active || builder_busy || (|stage2_valid) || schedule_read
                            || sched_wr_req || sched_wr_gnt || egress_abort;
  assign sequencer_enable = !core_rst_n_sync || sequencer_busy;

  lib_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_enable),
    .test_enable (scan_en || scan_mode),
    .gclk        (read_clk)
  );

  lib_clock_gate u_sequencer_gate (
    .clk         (core_clk),
    .enable      (sequencer_enable),
    .test_enable (scan_en || scan_mode),
    .gclk        (sequencer_clk)
  );

  // The SRAMs take the read enable through gates of their own, one for each
  // bank pair and one for the schedule RAM, so that each gate sits beside
  // its macros and no gate is copied to reach SRAMs across the die.
  logic [7:0] bank_clk;
  logic       schedule_clk;

  for (genvar p = 0; p < 8; p++) begin : g_pair
    lib_clock_gate u_bank_clock_gate (
      .clk         (core_clk),
      .enable      (read_enable),
      .test_enable (scan_en || scan_mode),
      .gclk        (bank_clk[p])
    );
  end

  lib_clock_gate u_schedule_clock_gate (
    .clk         (core_clk),
    .enable      (read_enable),
    .test_enable (scan_en || scan_mode),
    .gclk        (schedule_clk)
  );

  // ---------------------------------------------------------------------------
  // Schedule RAM
  // ---------------------------------------------------------------------------

  logic [6:0]  schedule_address;
  logic [63:0] schedule_data;
  logic        schedule_write;

  // The sequencer's read wins the single port, and a write is not repeated
  // in its grant cycle while the request is still held.
  assign schedule_write = sched_wr_req && !schedule_read && !sched_wr_gnt;

  always_ff @(posedge read_clk) begin
    if (!core_rst_n_sync) begin
      sched_wr_gnt <= 1'b0;
    end else begin
      sched_wr_gnt <= schedule_write;
    end
  end

  lib_schedule_ram u_schedule_ram (
    .clk        (schedule_clk),
    .enable     (schedule_read || schedule_write),
    .write      (schedule_write),
    .address    (schedule_write ? sched_wr_addr : schedule_address),
    .write_data (sched_wr_data),
    .read_data  (schedule_data)
  );

  // ---------------------------------------------------------------------------
  // Read sequencer
  // ---------------------------------------------------------------------------

  logic        desc_take;
  logic [3:0]  desc_bank;
  logic [7:0]  desc_word;
  logic [7:0]  desc_beats;
  logic [4:0]  desc_skip;
  logic [13:0] desc_length;
  logic [6:0]  desc_words;
  logic [69:0] desc_fields;
  logic [47:0] dst_mac;
  logic [47:0] src_mac;
  logic [15:0] vlan_tci;
  logic [23:0] walk_number;

  top_sequencer u_sequencer (
    .clk              (sequencer_clk),
    .rst_n            (core_rst_n_sync),
    .strobe_valid     (strobe_valid),
    .strobe_number    (strobe_number),
    .strobe_pop       (strobe_pop),
    .commit_pending   (commit_pending),
    .next_mtu         (next_mtu),
    .next_dst_mac     (next_dst_mac),
    .next_src_mac     (next_src_mac),
    .next_vlan_tci    (next_vlan_tci),
    .next_overdue     (next_overdue),
    .commit_take      (commit_take),
    .page             (sched_page),
    .dst_mac          (dst_mac),
    .src_mac          (src_mac),
    .vlan_tci         (vlan_tci),
    .walk_number      (walk_number),
    .schedule_read    (schedule_read),
    .schedule_address (schedule_address),
    .schedule_data    (schedule_data),
    .online           (online),
    .occupied         (occupied),
    .closed           (closed),
    .stream           (stream),
    .tag              (tag),
    .prbs             (prbs),
    .rel_valid        (rel_valid),
    .rel_bank         (rel_bank),
    .desc_valid       (desc_valid),
    .desc_take        (desc_take),
    .loop_active      (loop_active),
    .desc_bank        (desc_bank),
    .desc_word        (desc_word),
    .desc_beats       (desc_beats),
    .desc_skip        (desc_skip),
    .desc_length      (desc_length),
    .desc_words       (desc_words),
    .desc_fields      (desc_fields),
    .cnt_skipped      (cnt_skipped),
    .cnt_overdue      (cnt_overdue),
    .cnt_stale        (cnt_stale),
    .busy             (sequencer_busy)
  );

  // ---------------------------------------------------------------------------
  // Next-read loop and credit
  // ---------------------------------------------------------------------------

  logic        credit_ok;
  logic [6:0]  last_word;
  logic        read_issue;
  logic [15:0] read_select;
  logic [3:0]  read_bank;
  logic [7:0]  read_address;
  logic        beat_valid;
  logic        beat_header;
  logic        beat_discard;
  logic        beat_last;
  logic [4:0]  beat_skip;
  logic [12:0] beat_start;
  logic [12:0] beat_end;
  logic [13:0] beat_length;
  logic [69:0] beat_fields;
  logic        abort_frame;

  top_read_loop u_read_loop (
    .clk          (read_clk),
    .rst_n        (core_rst_n_sync),
    .desc_valid   (desc_valid),
    .desc_take    (desc_take),
    .desc_bank    (desc_bank),
    .desc_word    (desc_word),
    .desc_beats   (desc_beats),
    .desc_skip    (desc_skip),
    .desc_length  (desc_length),
    .desc_words   (desc_words),
    .desc_fields  (desc_fields),
    .stage1_valid (stage1_valid),
    .stage1_bank  (stage1_bank),
    .credit_ok    (credit_ok),
    .last_word    (last_word),
    .egress_abort (egress_abort),
    .read_issue   (read_issue),
    .read_select  (read_select),
    .read_bank    (read_bank),
    .read_address (read_address),
    .beat_valid   (beat_valid),
    .beat_header  (beat_header),
    .beat_discard (beat_discard),
    .beat_last    (beat_last),
    .beat_skip    (beat_skip),
    .beat_start   (beat_start),
    .beat_end     (beat_end),
    .beat_length  (beat_length),
    .beat_fields  (beat_fields),
    .active       (loop_active),
    .abort_frame  (abort_frame)
  );

  top_credit u_credit (
    .clk         (read_clk),
    .rst_n       (core_rst_n_sync),
    .last_word   (last_word),
    .fifo_rd_ptr (fifo_rd_ptr),
    .credit_ok   (credit_ok)
  );

  always_ff @(posedge read_clk) begin
    if (!core_rst_n_sync) begin
      cnt_aborted <= 16'd0;
    end else if (abort_frame && cnt_aborted != 16'hFFFF) begin
      cnt_aborted <= cnt_aborted + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Section banks
  // ---------------------------------------------------------------------------

  logic [15:0][255:0] bank_data;

  // A write in the second stage owns the pins. The busy check has already
  // kept the read off that bank.
  for (genvar b = 0; b < 16; b++) begin : g_bank
    lib_bank_ram u_bank (
      .clk        (bank_clk[b/2]),
      .enable     (bank_write[b] || read_select[b]),
      .write      (bank_write[b]),
      .address    (bank_write[b] ? stage2_addr[b/2] : read_address),
      .write_data (stage2_data[b/2]),
      .read_data  (bank_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Read mux and frame builder
  // ---------------------------------------------------------------------------

  logic [255:0] read_data;

  top_read_mux u_read_mux (
    .clk        (read_clk),
    .read_issue (read_issue),
    .read_bank  (read_bank),
    .bank_data  (bank_data),
    .read_data  (read_data)
  );

  top_frame_builder u_frame_builder (
    .clk          (read_clk),
    .rst_n        (core_rst_n_sync),
    .beat_valid   (beat_valid),
    .beat_header  (beat_header),
    .beat_discard (beat_discard),
    .beat_last    (beat_last),
    .beat_skip    (beat_skip),
    .beat_start   (beat_start),
    .beat_end     (beat_end),
    .beat_length  (beat_length),
    .beat_fields  (beat_fields),
    .read_data    (read_data),
    .dst_mac      (dst_mac),
    .src_mac      (src_mac),
    .vlan_tci     (vlan_tci),
    .walk_number  (walk_number),
    .egress_abort (egress_abort),
    .fifo_wen     (fifo_wen),
    .fifo_waddr   (fifo_waddr),
    .fifo_wdata   (fifo_wdata),
    .fifo_wmask   (fifo_wmask),
    .fifo_wr_ptr  (fifo_wr_ptr),
    .frame_push   (frame_push),
    .frame_len    (frame_len),
    .busy         (builder_busy)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  int unsigned cycle;
  int unsigned issue_cycle [$];
  logic        checked = 1'b0;

  // The synchronizer asserts on a clock edge, so registers hold their
  // power-up values until the first reset has been seen.
  always_ff @(posedge core_clk) begin
    cycle   <= cycle + 1;
    checked <= checked | ~core_rst_n_sync;
  end

  // One port per bank
  always_ff @(posedge core_clk) begin
    if (checked && core_rst_n_sync) begin
      assert ((bank_write & read_select) == 16'd0)
        else $error("bank %h sees a read and a write on one edge", bank_write & read_select);
    end
  end

  // Reads only of written words of the section
  always_ff @(posedge core_clk) begin
    if (checked && core_rst_n_sync && read_issue) begin
      assert (occupied[read_bank] && (32 * int'(read_address) < 28 * int'(prbs[read_bank])))
        else $error("read of bank %0d word %0d beyond %0d written PRBs", read_bank, read_address, prbs[read_bank]);
    end
  end

  // Every kept beat reaches the FIFO write register within 7 cycles
  always_ff @(posedge core_clk) begin
    if (!checked || !core_rst_n_sync || egress_abort) begin
      issue_cycle.delete();
    end else begin
      if (beat_valid && !beat_discard) begin
        issue_cycle.push_back(cycle);
      end
      if (fifo_wen != 8'd0) begin
        assert (issue_cycle.size() != 0 && cycle - issue_cycle[0] <= 7)
          else $error("FIFO write without a read issued within 7 cycles");
        if (issue_cycle.size() != 0) begin
          void'(issue_cycle.pop_front());
        end
      end
      if (issue_cycle.size() != 0) begin
        assert (cycle - issue_cycle[0] <= 7)
          else $error("read issued at cycle %0d not written to the FIFO by cycle %0d", issue_cycle[0], cycle);
      end
    end
  end
`endif

endmodule
