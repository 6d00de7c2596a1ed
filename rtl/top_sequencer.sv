// ---------------------------------------------------------------------------
// top_sequencer.sv: symbol walk over the section banks
// ---------------------------------------------------------------------------

module top_sequencer (
  input  logic             clk,
  input  logic             rst_n,

  // Strobe queue
  input  logic             strobe_valid,
  input  logic [23:0]      strobe_number,
  output logic             strobe_pop,

  // Configuration
  input  logic             commit_pending,
  input  logic [13:0]      next_mtu,
  input  logic [47:0]      next_dst_mac,
  input  logic [47:0]      next_src_mac,
  input  logic [15:0]      next_vlan_tci,
  input  logic [15:0]      next_overdue,
  output logic             commit_take,
  output logic             page,

  // Walk settings for the frame builder
  output logic [47:0]      dst_mac,
  output logic [47:0]      src_mac,
  output logic [15:0]      vlan_tci,
  output logic [23:0]      walk_number,

  // Schedule RAM read, reserved entry bits unused
  output logic             schedule_read,
  output logic [6:0]       schedule_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      schedule_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Bank trackers and releases
  input  logic [7:0]       online,
  input  logic [15:0]      occupied,
  input  logic [15:0]      closed,
  input  logic [15:0][1:0] stream,
  input  logic [15:0][3:0] tag,
  input  logic [15:0][8:0] prbs,
  output logic [7:0]       rel_valid,
  output logic [7:0]       rel_bank,

  // Frame descriptor to the next-read loop
  output logic             desc_valid,
  input  logic             desc_take,
  input  logic             loop_active,
  output logic [3:0]       desc_bank,
  output logic [7:0]       desc_word,
  output logic [7:0]       desc_beats,
  output logic [4:0]       desc_skip,
  output logic [13:0]      desc_length,
  output logic [6:0]       desc_words,
  output logic [69:0]      desc_fields,

  // Counters
  output logic [15:0]      cnt_skipped,
  output logic [15:0]      cnt_overdue,
  output logic [15:0]      cnt_stale,

  output logic             busy
);

  typedef enum logic [3:0] {
    IDLE,
    DIVIDE,
    LIMIT,
    FETCH,
    LOAD,
    POSITION,
    STALE,
    UNREAD,
    FRAME_WAIT,
    FRAME_SIZE,
    FRAME_END,
    FRAME_SEND,
    DRAIN,
    ADVANCE
  } state_t;

  state_t      state;
  logic        walking;
  logic        walked;
  logic [31:0] left;
  logic        commit_taken;
  logic        schedule_ready;
  logic [13:0] mtu;
  logic [15:0] overdue;

  // ---------------------------------------------------------------------------
  // Position and bank view
  // ---------------------------------------------------------------------------

  logic [4:0]  position;
  logic [2:0]  lane;
  logic [1:0]  stream_expected;
  logic [3:0]  bank;
  logic [15:0] release_bank;

  assign lane            = position[2:0];
  assign stream_expected = position[4:3];
  assign bank            = {lane, position[3]};

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      release_bank[2*l]   = rel_valid[l] && !rel_bank[l];
      release_bank[2*l+1] = rel_valid[l] && rel_bank[l];
    end
  end

  // ---------------------------------------------------------------------------
  // Offline events
  // ---------------------------------------------------------------------------

  // A lane that goes offline leaves its occupied banks marked as lost until
  // they are released. The mark is a snapshot taken when the lane falls, so a
  // reset shorter than the frame in progress is still seen, and a section that
  // the lane starts after it returns is never released with the old ones.
  logic [7:0]  online_previous;
  logic [15:0] lost;
  logic [15:0] lost_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      online_previous <= 8'd0;
      lost            <= 16'd0;
    end else begin
      online_previous <= online;
      for (int b = 0; b < 16; b++) begin
        if (online_previous[b/2] && !online[b/2]) begin
          lost[b] <= occupied[b] && !release_bank[b] && !lost_clear[b];
        end else if (lost_clear[b]) begin
          lost[b] <= 1'b0;
        end
      end
    end
  end

  logic       view_online;
  logic       view_occupied;
  logic       view_closed;
  logic [1:0] view_stream;
  logic [3:0] view_tag;
  logic [8:0] view_prbs;

  // The view lags the trackers by one cycle. A release on the port is
  // masked so that the bank never looks occupied after it has been freed,
  // and the walk waits out the cycle before that (settle).
  always_ff @(posedge clk) begin
    view_online   <= online[lane] && !lost[bank];
    view_occupied <= occupied[bank] && !release_bank[bank];
    view_closed   <= closed[bank];
    view_stream   <= stream[bank];
    view_tag      <= tag[bank];
    view_prbs     <= prbs[bank];
  end

  // Section age against the walk
  logic [3:0] tag_difference;
  logic       section_expected;
  logic       section_older;

  assign tag_difference   = view_tag - walk_number[3:0];
  assign section_expected = (tag_difference == 4'd0) && (view_stream == stream_expected);
  assign section_older    = tag_difference[3] || ((tag_difference == 4'd0) && (view_stream < stream_expected));

  // A section is passed when its tag is older than the last walk's, or is
  // that tag at a position the walk has left. No walk returns to it, so it
  // is released once closed, except at the walk's own position.
  logic [15:0] passed;
  logic [15:0] stale_bank;
  logic        closed_section;

  always_comb begin
    logic [3:0] stale_age;
    for (int b = 0; b < 16; b++) begin
      stale_age     = tag[b] - walk_number[3:0];
      passed[b]     = walked && (stale_age[3] || ((stale_age == 4'd0) && left[{stream[b], 3'(b/2)}]));
      stale_bank[b] = passed[b] && online[b/2] && !lost[b] && occupied[b] && closed[b] && !release_bank[b]
                      && !(walking && (bank == 4'(b)));
    end
  end

  // Any closed section holds the clock open, so that a release outside a
  // walk is made. The age is left out to keep the tag compare off the
  // gate's enable.
  assign closed_section = |(occupied & closed);

  // ---------------------------------------------------------------------------
  // Schedule entry
  // ---------------------------------------------------------------------------

  logic        entry_valid;
  logic [5:0]  entry_index;
  logic [2:0]  entry_lane;
  logic [1:0]  entry_stream;
  logic [15:0] entry_eaxc;
  logic [11:0] entry_section;
  logic [9:0]  entry_start;
  logic        scheduled;

  // Nothing is scheduled until the first commit, because the page in use
  // after a core reset has never been written.
  assign scheduled        = schedule_ready && entry_valid && (entry_lane == lane) && (entry_stream == stream_expected);
  assign schedule_read    = state == FETCH;
  assign schedule_address = {page, entry_index};

  // ---------------------------------------------------------------------------
  // Walk control
  // ---------------------------------------------------------------------------

  logic [1:0]  settle;
  logic [15:0] wait_count;
  logic        wait_over;
  logic [13:0] remainder;
  logic [13:0] divisor;
  logic [8:0]  quotient;
  logic [3:0]  divide_step;
  logic [7:0]  frame_limit;
  logic        carrier;
  logic [8:0]  start_prb;
  logic [12:0] start_byte;
  logic [8:0]  frame_prbs;
  logic        whole;
  logic [12:0] frame_bytes;
  logic [12:0] end_byte;
  logic [13:0] frame_length;
  logic [15:0] payload_size;
  logic [8:0]  available;
  logic [7:0]  end_word;
  logic [7:0]  beats;
  logic [7:0]  sequence_number [32];
  logic [7:0]  own_release;
  logic        count_skip;
  logic        count_overdue;
  logic        count_stale;

  assign wait_over   = wait_count >= overdue;
  assign available   = view_prbs - start_prb;
  assign end_word    = end_byte[12:5] + {7'd0, end_byte[4:0] != 5'd0};
  assign beats       = end_word - start_byte[12:5];
  assign strobe_pop  = (state == IDLE) && strobe_valid;
  assign commit_take = (state == IDLE) && commit_pending && !commit_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      walking       <= 1'b0;
      walked        <= 1'b0;
      left          <= 32'd0;
      commit_taken  <= 1'b0;
      schedule_ready <= 1'b0;
      page          <= 1'b0;
      mtu           <= 14'd1500;
      dst_mac       <= 48'd0;
      src_mac       <= 48'd0;
      vlan_tci      <= 16'd0;
      overdue       <= 16'd4096;
      walk_number   <= 24'd0;
      position      <= 5'd0;
      entry_valid   <= 1'b0;
      entry_index   <= 6'd0;
      settle        <= 2'd0;
      wait_count    <= 16'd0;
      frame_limit   <= 8'd53;
      carrier       <= 1'b0;
      desc_valid    <= 1'b0;
      own_release   <= 8'd0;
      count_skip    <= 1'b0;
      count_overdue <= 1'b0;
      count_stale   <= 1'b0;
      for (int p = 0; p < 32; p++) begin
        sequence_number[p] <= 8'd0;
      end
    end else begin
      own_release   <= 8'd0;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      count_skip    <= 1'b0;
      count_overdue <= 1'b0;
      count_stale   <= 1'b0;

      if (desc_take) begin
        desc_valid <= 1'b0;
      end

      if (!commit_pending) begin
        commit_taken <= 1'b0;
      end

      case (state)

        // Walk start and commit take
        IDLE: begin
          if (commit_take) begin
            commit_taken <= 1'b1;
            schedule_ready <= 1'b1;
            page         <= !page;
            mtu          <= next_mtu;
            dst_mac      <= next_dst_mac;
            src_mac      <= next_src_mac;
            vlan_tci     <= next_vlan_tci;
            overdue      <= next_overdue;
          end
          if (strobe_valid) begin
            walking     <= 1'b1;
            walked      <= 1'b1;
            left        <= 32'd0;
            walk_number <= strobe_number;
            position    <= 5'd0;
            entry_index <= 6'd0;
            entry_valid <= 1'b0;
            wait_count  <= 16'd0;
          end
          if (strobe_valid || commit_take) begin
            remainder   <= (commit_take ? next_mtu : mtu) - 14'd18;
            divisor     <= 14'd7168;
            quotient    <= 9'd0;
            divide_step <= 4'd8;
            state       <= DIVIDE;
          end
        end

        // PRBs per frame, (MTU - 18) / 28 by restoring division
        DIVIDE: begin
          if (remainder >= divisor) begin
            remainder <= remainder - divisor;
            quotient  <= {quotient[7:0], 1'b1};
          end else begin
            quotient  <= {quotient[7:0], 1'b0};
          end
          divisor     <= divisor >> 1;
          divide_step <= divide_step - 4'd1;
          if (divide_step == 4'd0) begin
            state <= LIMIT;
          end
        end

        LIMIT: begin
          frame_limit <= (quotient > 9'd255) ? 8'd255 : quotient[7:0];
          carrier     <= quotient >= 9'd273;
          if (walking) begin
            state <= FETCH;
          end else begin
            state <= IDLE;
          end
        end

        // Schedule entry read
        FETCH: begin
          state <= LOAD;
        end

        LOAD: begin
          entry_valid   <= schedule_data[63];
          entry_lane    <= schedule_data[58:56];
          entry_stream  <= schedule_data[53:52];
          entry_eaxc    <= schedule_data[47:32];
          entry_section <= schedule_data[27:16];
          entry_start   <= schedule_data[9:0];
          state         <= POSITION;
        end

        // Section found at this position
        POSITION: begin
          if (settle == 2'd0) begin
            if (!view_online) begin
              count_skip <= 1'b1;
              state      <= ADVANCE;
            end else if (!view_occupied) begin
              if (wait_over) begin
                count_overdue <= 1'b1;
                state         <= ADVANCE;
              end else begin
                wait_count <= wait_count + 16'd1;
              end
            end else if (section_expected) begin
              start_prb  <= 9'd0;
              start_byte <= 13'd0;
              if (scheduled) begin
                state <= FRAME_WAIT;
              end else begin
                state <= UNREAD;
              end
            end else if (section_older) begin
              state <= STALE;
            end else begin
              count_skip <= 1'b1;
              state      <= ADVANCE;
            end
          end
        end

        // Older section left in the bank. The wait spends no budget, because
        // the section's lane is still writing it.
        STALE: begin
          if (settle == 2'd0) begin
            if (!view_online) begin
              state <= POSITION;
            end else if (view_closed) begin
              own_release[lane] <= 1'b1;
              count_stale       <= 1'b1;
              settle            <= 2'd2;
              state             <= POSITION;
            end
          end
        end

        // Section that the page leaves out
        UNREAD: begin
          if (!view_online || view_closed) begin
            state <= DRAIN;
          end
        end

        // Next frame of the section
        FRAME_WAIT: begin
          if (!view_online) begin
            state <= DRAIN;
          end else if (carrier && (start_prb == 9'd0) && !view_closed) begin
            state <= FRAME_WAIT;
          end else if (carrier && (start_prb == 9'd0) && (view_prbs == 9'd273)) begin
            frame_prbs <= 9'd273;
            whole      <= 1'b1;
            state      <= FRAME_SIZE;
          end else if (available >= {1'b0, frame_limit}) begin
            frame_prbs <= {1'b0, frame_limit};
            whole      <= 1'b0;
            state      <= FRAME_SIZE;
          end else if (view_closed && (available == 9'd0)) begin
            state <= DRAIN;
          end else if (view_closed) begin
            frame_prbs <= available;
            whole      <= 1'b0;
            state      <= FRAME_SIZE;
          end
        end

        FRAME_SIZE: begin
          frame_bytes <= {frame_prbs, 4'd0} + {1'b0, frame_prbs, 3'd0} + {2'd0, frame_prbs, 2'd0};
          state       <= FRAME_END;
        end

        FRAME_END: begin
          end_byte     <= start_byte + frame_bytes;
          frame_length <= 14'd36 + {1'b0, frame_bytes};
          payload_size <= 16'd14 + {3'd0, frame_bytes};
          state        <= FRAME_SEND;
        end

        // The descriptor slot is refilled a cycle after the take, which
        // keeps the take (end of the next-read loop) off these registers.
        FRAME_SEND: begin
          if (!desc_valid) begin
            desc_valid  <= 1'b1;
            desc_bank   <= bank;
            desc_word   <= start_byte[12:5];
            desc_skip   <= start_byte[4:0];
            desc_beats  <= beats;
            desc_length <= frame_length;
            desc_words  <= frame_length[12:6] + {6'd0, frame_length[5:0] != 6'd0};
            desc_fields <= {
              payload_size,
              entry_eaxc,
              sequence_number[position],
              entry_section,
              entry_start + {1'b0, start_prb},
              whole ? 8'd0 : frame_prbs[7:0]
            };
            sequence_number[position] <= sequence_number[position] + 8'd1;
            start_prb  <= start_prb + frame_prbs;
            start_byte <= end_byte;
            state      <= FRAME_WAIT;
          end
        end

        // Release once every read of the section has been issued
        DRAIN: begin
          if (!loop_active && !desc_valid) begin
            own_release[lane] <= 1'b1;
            state             <= ADVANCE;
          end
        end

        ADVANCE: begin
          left[position] <= 1'b1;
          if (scheduled) begin
            entry_index <= entry_index + 6'd1;
            entry_valid <= 1'b0;
          end
          if (position == 5'd31) begin
            walking <= 1'b0;
            state   <= IDLE;
          end else begin
            position <= position + 5'd1;
            settle   <= 2'd1;
            if (scheduled) begin
              state <= FETCH;
            end else begin
              state <= POSITION;
            end
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Releases
  // ---------------------------------------------------------------------------

  // Banks of an offline lane are freed here, except the one the walk is at,
  // which the walk itself releases after the frame in progress.
  logic [15:0] sweep;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      sweep[b] = (lost[b] || (occupied[b] && !online[b/2])) && !release_bank[b] && !(walking && (bank == 4'(b)));
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      lost_clear[b] = sweep[b] || (own_release[b/2] && (position[3] == b[0]));
    end
  end

  // One release a lane a cycle, in the order walk, offline sweep, stale
  // section. A release that loses waits for the next cycle.
  logic [7:0] stale_release;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      stale_release[l] = !own_release[l] && !sweep[2*l] && !sweep[2*l+1] && (stale_bank[2*l] || stale_bank[2*l+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 8'd0;
      rel_bank  <= 8'd0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        rel_valid[l] <= own_release[l] || sweep[2*l] || sweep[2*l+1] || stale_release[l];
        if (own_release[l]) begin
          rel_bank[l] <= position[3];
        end else if (sweep[2*l] || sweep[2*l+1]) begin
          rel_bank[l] <= !sweep[2*l];
        end else begin
          rel_bank[l] <= !stale_bank[2*l];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Releases of older sections are counted a cycle after they are made, so
  // that the release decision and the adder are timed apart. rel_valid keeps
  // the sequencer's clock running for that cycle.
  logic [7:0]  stale_counted;
  logic [3:0]  stale_count;
  logic [16:0] stale_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_counted <= 8'd0;
    end else begin
      stale_counted <= stale_release;
    end
  end

  always_comb begin
    stale_count = {3'd0, count_stale};
    for (int l = 0; l < 8; l++) begin
      stale_count = stale_count + {3'd0, stale_counted[l]};
    end
  end

  assign stale_total = {1'b0, cnt_stale} + {13'd0, stale_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_skipped <= 16'd0;
      cnt_overdue <= 16'd0;
      cnt_stale   <= 16'd0;
    end else begin
      if (count_skip && cnt_skipped != 16'hFFFF) begin
        cnt_skipped <= cnt_skipped + 16'd1;
      end
      if (count_overdue && cnt_overdue != 16'hFFFF) begin
        cnt_overdue <= cnt_overdue + 16'd1;
      end
      cnt_stale <= stale_total[16] ? 16'hFFFF : stale_total[15:0];
    end
  end

  assign busy = (state != IDLE) || strobe_valid || (commit_pending && !commit_taken) || desc_valid || (|rel_valid) || (|own_release)
                || (|sweep) || closed_section || (online != online_previous);

endmodule
