// ---------------------------------------------------------------------------
// top_config_registers.sv: configuration registers, lock and commit
// ---------------------------------------------------------------------------

module top_config_registers (
  input  logic             core_clk,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             handshake_rst_n,
  output logic             clock_enable,

  // Transaction from the eth side
  input  logic             request_toggle,
  input  logic [1:0]       request_kind,
  input  logic [9:0]       request_address,
  input  logic [63:0]      request_data,
  output logic             acknowledge_toggle,
  output logic [1:0]       response_status,
  output logic [63:0]      response_data,

  // Lane gains
  output logic [7:0]       cfg_wr,
  output logic [1:0]       cfg_stream,
  output logic [15:0]      cfg_gain,
  output logic [7:0]       cfg_commit,
  input  logic [7:0]       cfg_busy,
  input  logic [7:0]       sec_online,

  // Sequencer settings
  output logic             commit_pending,
  output logic [13:0]      next_mtu,
  output logic [47:0]      next_dst_mac,
  output logic [47:0]      next_src_mac,
  output logic [15:0]      next_vlan_tci,
  output logic [15:0]      next_overdue,
  input  logic             commit_take,
  input  logic             sched_page,

  // Schedule writes
  output logic             sched_wr_req,
  output logic [6:0]       sched_wr_addr,
  output logic [63:0]      sched_wr_data,
  input  logic             sched_wr_gnt,

  // Counters
  input  logic [15:0]      cnt_skipped,
  input  logic [15:0]      cnt_overdue,
  input  logic [15:0]      cnt_stale,
  input  logic [15:0]      cnt_aborted,
  input  logic [15:0]      cnt_strobe_overflow
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_BUSY    = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_BAD     = 2'd3;

  localparam logic [1:0] KIND_LOCK_CHECK = 2'd0;
  localparam logic [1:0] KIND_WRITE      = 2'd1;
  localparam logic [1:0] KIND_READ       = 2'd2;
  localparam logic [1:0] KIND_COMMIT     = 2'd3;

  localparam logic [13:0] MTU_DEFAULT     = 14'd1500;
  localparam logic [13:0] MTU_MIN         = 14'd64;
  localparam logic [13:0] MTU_MAX         = 14'd9000;
  localparam logic [15:0] OVERDUE_DEFAULT = 16'd4096;
  localparam logic [15:0] GAIN_DEFAULT    = 16'h8000;

  // A lane raises cfg_busy in the cycle after cfg_commit reaches it, and
  // busy_q adds one more cycle. A lane is not counted as done before this
  // many cycles have passed since the commit.
  localparam logic [2:0] BUSY_WINDOW = 3'd4;

  // ---------------------------------------------------------------------------
  // Request detection
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    WAIT,
    SCHEDULE,
    CHECK,
    ANSWER
  } operation_state_t;

  operation_state_t state;
  logic             request_sync;
  logic             request_new;
  logic             locked;

  lib_sync u_request_sync (
    .clk (core_clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign request_new = request_sync != acknowledge_toggle;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic        is_gain;
  logic        is_schedule;
  logic        is_mtu;
  logic        is_dst_mac;
  logic        is_src_mac;
  logic        is_vlan_tci;
  logic        is_overdue;
  logic        mtu_legal;
  logic [2:0]  gain_lane;
  logic [1:0]  gain_stream;
  logic        check_start;
  logic        check_done;
  logic        check_pass;
  logic        schedule_copy;

  assign is_gain     = request_address[9:5] == 5'b00000;
  assign is_schedule = request_address[9:6] == 4'b1000;
  assign is_mtu      = request_address == 10'h100;
  assign is_dst_mac  = request_address == 10'h101;
  assign is_src_mac  = request_address == 10'h102;
  assign is_vlan_tci = request_address == 10'h103;
  assign is_overdue  = request_address == 10'h104;
  assign mtu_legal   = request_data[13:0] >= MTU_MIN && request_data[13:0] <= MTU_MAX;
  assign gain_lane   = request_address[4:2];
  assign gain_stream = request_address[1:0];

  // ---------------------------------------------------------------------------
  // Operation sequence
  // ---------------------------------------------------------------------------

  logic write_accept;
  logic commit_accept;
  logic refused;

  assign write_accept  = state == WAIT && request_new && request_kind == KIND_WRITE && !locked;
  assign commit_accept = state == CHECK && check_done && check_pass;
  assign refused       = state == CHECK && check_done && !check_pass;
  assign check_start   = state == WAIT && request_new && request_kind == KIND_COMMIT && !locked;
  assign schedule_copy = state == SCHEDULE && sched_wr_gnt;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      state              <= WAIT;
      acknowledge_toggle <= 1'b0;
      response_status    <= STATUS_OK;
      sched_wr_req       <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          if (request_new) begin
            state           <= ANSWER;
            response_status <= STATUS_OK;
            case (request_kind)
              KIND_LOCK_CHECK: begin
                if (locked) begin
                  response_status <= STATUS_BUSY;
                end
              end
              KIND_WRITE: begin
                if (locked) begin
                  response_status <= STATUS_BUSY;
                end else if (is_schedule) begin
                  sched_wr_req <= 1'b1;
                  state        <= SCHEDULE;
                end else if (is_mtu && !mtu_legal) begin
                  response_status <= STATUS_BAD;
                end
              end
              KIND_COMMIT: begin
                if (locked) begin
                  response_status <= STATUS_BUSY;
                end else begin
                  state <= CHECK;
                end
              end
              default: begin
              end
            endcase
          end
        end
        SCHEDULE: begin
          if (sched_wr_gnt) begin
            sched_wr_req <= 1'b0;
            state        <= ANSWER;
          end
        end
        CHECK: begin
          if (check_done) begin
            response_status <= check_pass ? STATUS_OK : STATUS_REFUSED;
            state           <= ANSWER;
          end
        end
        default: begin
          acknowledge_toggle <= request_sync;
          state              <= WAIT;
        end
      endcase
    end
  end

  assign sched_wr_addr = {!sched_page, request_address[5:0]};
  assign sched_wr_data = request_data;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_mtu      <= MTU_DEFAULT;
      next_dst_mac  <= '0;
      next_src_mac  <= '0;
      next_vlan_tci <= '0;
      next_overdue  <= OVERDUE_DEFAULT;
    end else if (write_accept) begin
      if (is_mtu && mtu_legal) begin
        next_mtu <= request_data[13:0];
      end
      if (is_dst_mac) begin
        next_dst_mac <= request_data[47:0];
      end
      if (is_src_mac) begin
        next_src_mac <= request_data[47:0];
      end
      if (is_vlan_tci) begin
        next_vlan_tci <= request_data[15:0];
      end
      if (is_overdue) begin
        next_overdue <= request_data[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gains
  // ---------------------------------------------------------------------------

  // The inactive copy repeats what was written to the lanes. The active copy
  // follows each lane once it has taken the commit, and reads return it.
  logic [31:0][15:0] gain_inactive;
  logic [31:0][15:0] gain_active;
  logic [7:0]        lane_pending;
  logic [7:0]        lane_taken;
  logic [7:0]        lane_loaded;
  logic [7:0]        busy_q;
  logic [7:0]        busy_previous;
  logic [7:0]        online_q;
  logic [7:0]        online_previous;
  logic [2:0]        window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_inactive <= {32{GAIN_DEFAULT}};
    end else if (write_accept && is_gain) begin
      gain_inactive[request_address[4:0]] <= request_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wr     <= '0;
      cfg_commit <= '0;
    end else begin
      cfg_wr     <= (write_accept && is_gain) ? 8'(1 << gain_lane) : 8'd0;
      cfg_commit <= commit_accept ? 8'hFF : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept && is_gain) begin
      cfg_stream <= gain_stream;
      cfg_gain   <= request_data[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Lock
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    busy_q <= cfg_busy;
  end

  // A lane reset clears cfg_busy and sec_online on the same edge. A busy flag
  // that falls together with the online flag therefore marks a commit that
  // the reset dropped, and a lane held in reset never raises busy at all.
  always_ff @(posedge clk) begin
    busy_previous   <= busy_q;
    online_q        <= sec_online;
    online_previous <= online_q;
  end

  assign lane_loaded = lane_pending & busy_previous & ~busy_q & ~(online_previous & ~online_q);
  assign lane_taken  = (window == 3'd0) ? (lane_pending & ~busy_q) : 8'd0;
  assign locked      = commit_pending || (|lane_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      lane_pending   <= '0;
      window         <= '0;
    end else if (commit_accept) begin
      commit_pending <= 1'b1;
      lane_pending   <= 8'hFF;
      window         <= BUSY_WINDOW;
    end else begin
      if (commit_take) begin
        commit_pending <= 1'b0;
      end
      lane_pending <= lane_pending & ~lane_taken;
      if (window != 3'd0) begin
        window <= window - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!rst_n) begin
        for (int k = 0; k < 4; k++) begin
          gain_active[4*lane + k] <= GAIN_DEFAULT;
        end
      end else if (lane_loaded[lane]) begin
        for (int k = 0; k < 4; k++) begin
          gain_active[4*lane + k] <= gain_inactive[4*lane + k];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Commit check
  // ---------------------------------------------------------------------------

  top_config_commit_check u_commit_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .write          (schedule_copy),
    .write_page     (!sched_page),
    .write_index    (request_address[5:0]),
    .write_enable   (request_data[63]),
    .write_position ({request_data[53:52], request_data[58:56]}),
    .start          (check_start),
    .page           (!sched_page),
    .done           (check_done),
    .pass           (check_pass)
  );

  logic [15:0] refused_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_count <= '0;
    end else if (refused && refused_count != 16'hFFFF) begin
      refused_count <= refused_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == WAIT && request_new && request_kind == KIND_READ) begin
      response_data <= '0;
      if (is_gain) begin
        response_data[15:0] <= gain_active[request_address[4:0]];
      end
      case (request_address)
        10'h100: response_data[13:0] <= next_mtu;
        10'h101: response_data[47:0] <= next_dst_mac;
        10'h102: response_data[47:0] <= next_src_mac;
        10'h103: response_data[15:0] <= next_vlan_tci;
        10'h104: response_data[15:0] <= next_overdue;
        10'h300: response_data[1:0]  <= {sched_page, locked};
        10'h301: response_data[15:0] <= cnt_skipped;
        10'h302: response_data[15:0] <= cnt_overdue;
        10'h303: response_data[15:0] <= cnt_stale;
        10'h304: response_data[15:0] <= cnt_aborted;
        10'h305: response_data[15:0] <= cnt_strobe_overflow;
        10'h306: response_data[15:0] <= refused_count;
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate enable
  // ---------------------------------------------------------------------------

  assign clock_enable = !rst_n
                     || !handshake_rst_n
                     || request_new
                     || state != WAIT
                     || locked
                     || (|cfg_wr)
                     || (|cfg_commit);

endmodule
