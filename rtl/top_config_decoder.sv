// ---------------------------------------------------------------------------
// top_config_decoder.sv: configuration packet decoder and responder
// ---------------------------------------------------------------------------

module top_config_decoder (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        flush_request,
  input  logic        core_ready,
  output logic        flush_busy,
  output logic        clock_enable,

  // Request stream
  input  logic [63:0] cfg_in_tdata,
  input  logic        cfg_in_tvalid,
  input  logic        cfg_in_tlast,
  output logic        cfg_in_tready,

  // Response stream
  output logic [63:0] cfg_out_tdata,
  output logic [7:0]  cfg_out_tkeep,
  output logic        cfg_out_tvalid,
  output logic        cfg_out_tlast,
  input  logic        cfg_out_tready,

  // Transaction to the core side
  output logic        request_toggle,
  output logic [1:0]  request_kind,
  output logic [9:0]  request_address,
  output logic [63:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [1:0]  response_status,
  input  logic [63:0] response_data
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam logic [7:0] OPCODE_WRITE  = 8'h01;
  localparam logic [7:0] OPCODE_READ   = 8'h02;
  localparam logic [7:0] OPCODE_COMMIT = 8'h03;

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_BUSY    = 2'd1;
  localparam logic [1:0] STATUS_BAD     = 2'd3;

  localparam logic [1:0] KIND_LOCK_CHECK = 2'd0;
  localparam logic [1:0] KIND_WRITE      = 2'd1;
  localparam logic [1:0] KIND_READ       = 2'd2;
  localparam logic [1:0] KIND_COMMIT     = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    LOCK_WAIT,
    DATA,
    WRITE_WAIT,
    COMMIT_WAIT,
    SKIP,
    DISCARD,
    RESPOND,
    READ_ISSUE,
    READ_WAIT,
    FLUSH_DRAIN,
    FLUSH_CLEAR,
    FLUSH_DONE
  } decoder_state_t;

  decoder_state_t state;

  function automatic logic flushing_state(input decoder_state_t value);
    return value == FLUSH_DRAIN || value == FLUSH_CLEAR || value == FLUSH_DONE;
  endfunction

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // One beat is held on the free-running clock with a registered ready. The
  // decoder takes at most one beat per transaction round trip, so no skid
  // entry is needed.
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_take;
  logic        in_open;
  logic        port_accept;
  logic        in_free;
  logic        in_ready;
  logic        flushing;

  // The port closes as the eth reset asserts, and the input register follows
  // the retimed eth reset alone. A core reset does not clear the decoder, so
  // the port and in_valid close together on core_ready, which asserts at
  // once. in_valid is the one register that takes that edge, and the framing
  // and beat registers follow in_valid.
  assign flushing      = flush_request || flushing_state(state);
  assign in_free       = rst_n && !in_valid && !flushing;
  assign in_ready      = in_free && core_ready;
  assign cfg_in_tready = in_ready && port_rst_n;
  assign port_accept   = cfg_in_tvalid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      if (port_accept) begin
        in_valid <= 1'b1;
      end else if (in_take || flushing) begin
        in_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_open <= 1'b0;
    end else if (in_valid) begin
      in_open <= !in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_in_tvalid && in_free) begin
      in_data <= cfg_in_tdata;
      in_last <= cfg_in_tlast;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic        out_valid;
  logic        out_pop;
  logic        out_free;
  logic        out_load;
  logic [63:0] out_beat;
  logic        out_beat_last;
  logic        out_open;
  logic        out_open_after_pop;

  assign cfg_out_tvalid     = out_valid && rst_n && port_rst_n;
  assign cfg_out_tkeep      = 8'hFF;
  assign out_pop            = out_valid && rst_n && cfg_out_tready;
  assign out_free           = !out_valid || out_pop;
  assign out_open_after_pop = out_pop ? !cfg_out_tlast : out_open;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      cfg_out_tlast <= 1'b0;
      out_open      <= 1'b0;
    end else begin
      out_open <= out_open_after_pop;
      if (out_load) begin
        out_valid     <= 1'b1;
        cfg_out_tlast <= out_beat_last;
      end else if (out_pop) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_load) begin
      cfg_out_tdata <= out_beat;
    end
  end

  // ---------------------------------------------------------------------------
  // Header checks
  // ---------------------------------------------------------------------------

  logic [7:0]  in_opcode;
  logic [7:0]  in_count;
  logic [31:0] in_address;
  logic [32:0] in_end;
  logic        in_gain_range;
  logic        in_setting_range;
  logic        in_schedule_range;
  logic        in_status_range;
  logic        write_legal;
  logic        read_legal;

  assign in_opcode  = in_data[63:56];
  assign in_count   = in_data[47:40];
  assign in_address = in_data[31:0];
  assign in_end     = {1'b0, in_address} + 33'(in_count) - 33'd1;

  // Ranges are checked on first and last word, so a request never spans
  // two blocks of the map.
  assign in_gain_range     = in_address[31:5] == '0 && in_end[32:5] == '0;
  assign in_setting_range  = in_address >= 32'h100 && in_end <= 33'h104;
  assign in_schedule_range = in_address >= 32'h200 && in_end <= 33'h23F;
  assign in_status_range   = in_address >= 32'h300 && in_end <= 33'h306;

  assign write_legal = in_count != 8'd0 && !in_last
                    && (in_gain_range || in_setting_range || in_schedule_range);
  assign read_legal  = in_count != 8'd0 && in_last
                    && (in_gain_range || in_setting_range || in_status_range);

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [7:0]  count;
  logic [31:0] address;
  logic [1:0]  status;
  logic [7:0]  index;
  logic        acknowledge_sync;
  logic        transaction_done;
  logic        data_early;
  logic        data_late;

  lib_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  assign transaction_done = acknowledge_sync == request_toggle;
  assign data_early       = in_last && index != count - 8'd1;
  assign data_late        = !in_last && index == count - 8'd1;

  always_comb begin
    in_take       = 1'b0;
    out_load      = 1'b0;
    out_beat      = {opcode, tag, count, 6'd0, status, address};
    out_beat_last = !(opcode == OPCODE_READ && status == STATUS_OK);
    case (state)
      IDLE, SKIP, DISCARD: begin
        in_take = in_valid;
      end
      DATA: begin
        in_take = in_valid;
      end
      RESPOND: begin
        out_load = out_free;
      end
      READ_WAIT: begin
        out_load      = out_free && transaction_done;
        out_beat      = response_data;
        out_beat_last = index == count - 8'd1;
      end
      FLUSH_DRAIN: begin
        out_load      = out_free && out_open_after_pop;
        out_beat      = '0;
        out_beat_last = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      request_toggle <= 1'b0;
      status         <= STATUS_OK;
      index          <= '0;
    end else if (flush_request && !flushing_state(state)) begin
      state <= FLUSH_DRAIN;
    end else begin
      case (state)

        // Header
        IDLE: begin
          if (in_valid) begin
            opcode  <= in_opcode;
            tag     <= in_data[55:48];
            count   <= in_count;
            address <= in_address;
            index   <= '0;
            status  <= STATUS_OK;
            if (in_opcode == OPCODE_WRITE && write_legal) begin
              request_kind   <= KIND_LOCK_CHECK;
              request_toggle <= !request_toggle;
              state          <= LOCK_WAIT;
            end else if (in_opcode == OPCODE_READ && read_legal) begin
              state <= RESPOND;
            end else if (in_opcode == OPCODE_COMMIT && in_last) begin
              request_kind   <= KIND_COMMIT;
              request_toggle <= !request_toggle;
              state          <= COMMIT_WAIT;
            end else begin
              status <= STATUS_BAD;
              state  <= decoder_state_t'(in_last ? RESPOND : SKIP);
            end
          end
        end

        // Write data
        LOCK_WAIT: begin
          if (transaction_done) begin
            if (response_status == STATUS_OK) begin
              state <= DATA;
            end else begin
              status <= STATUS_BUSY;
              state  <= SKIP;
            end
          end
        end
        DATA: begin
          if (in_valid) begin
            if (data_early) begin
              status <= STATUS_BAD;
              state  <= RESPOND;
            end else if (data_late) begin
              status <= STATUS_BAD;
              state  <= SKIP;
            end else begin
              request_kind    <= KIND_WRITE;
              request_address <= 10'(address + 32'(index));
              request_data    <= in_data;
              request_toggle  <= !request_toggle;
              state           <= WRITE_WAIT;
            end
          end
        end
        WRITE_WAIT: begin
          if (transaction_done) begin
            index <= index + 8'd1;
            if (response_status != STATUS_OK) begin
              status <= response_status;
              state  <= decoder_state_t'((index == count - 8'd1) ? RESPOND : SKIP);
            end else if (index == count - 8'd1) begin
              state <= RESPOND;
            end else begin
              state <= DATA;
            end
          end
        end

        // Commit
        COMMIT_WAIT: begin
          if (transaction_done) begin
            status <= response_status;
            state  <= RESPOND;
          end
        end

        // Discard to the end of the request
        SKIP: begin
          if (in_valid && in_last) begin
            state <= RESPOND;
          end
        end

        // A request cut by a core reset gets no response
        DISCARD: begin
          if (in_valid && in_last) begin
            state <= IDLE;
          end
        end

        // Response header, then read data
        RESPOND: begin
          if (out_free) begin
            state <= decoder_state_t'((opcode == OPCODE_READ && status == STATUS_OK) ? READ_ISSUE : IDLE);
          end
        end
        READ_ISSUE: begin
          request_kind    <= KIND_READ;
          request_address <= 10'(address + 32'(index));
          request_toggle  <= !request_toggle;
          state           <= READ_WAIT;
        end
        READ_WAIT: begin
          if (out_load) begin
            index <= index + 8'd1;
            state <= decoder_state_t'((index == count - 8'd1) ? IDLE : READ_ISSUE);
          end
        end

        // Core-reset flush
        FLUSH_DRAIN: begin
          if (out_free && !out_open_after_pop) begin
            state <= FLUSH_CLEAR;
          end
        end
        FLUSH_CLEAR: begin
          request_toggle <= 1'b0;
          if (!request_toggle && !acknowledge_sync) begin
            state <= FLUSH_DONE;
          end
        end
        default: begin
          if (!flush_request) begin
            state <= decoder_state_t'(in_open ? DISCARD : IDLE);
          end
        end
      endcase
    end
  end

  // Dedicated flop, since the flag asserts the core side's reset
  // synchronizer asynchronously and must not glitch.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
    end else if (flush_request && !flushing_state(state)) begin
      flush_busy <= 1'b1;
    end else if (state == FLUSH_CLEAR && !request_toggle && !acknowledge_sync) begin
      flush_busy <= 1'b0;
    end
  end

  assign clock_enable = !rst_n || flush_request || in_valid || out_valid || state != IDLE;

endmodule
