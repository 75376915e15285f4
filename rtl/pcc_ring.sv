// Register ring node, register copies, reload, crossings and the datapath register bank.
// The ring side forwards every word one ring_clk cycle later, answers reads of its
// copies at once and sends writes, map accesses and the distance read to the bank
// over one toggle crossing with held data. The bank in sym applies each request and
// answers on a second toggle crossing. Whenever the datapath is not ready, the ring
// side rewrites every datapath register from its copies, CONTROL last.
module pcc_ring #(
  parameter logic [3:0] NODE_ID = 4'd1
) (
  // ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // datapath
  input  logic        sym_clk,
  input  logic        rst_dp,
  output logic        cfg_cancel,
  output logic        cfg_lms,
  output logic        cfg_timing,
  output logic        cfg_carrier,
  output logic [12:0] cfg_offset,
  output logic        offset_load,
  output logic [7:0]  cfg_blank,
  output logic [4:0]  cfg_lms_step,
  output logic [4:0]  cfg_timing_kp,
  output logic [4:0]  cfg_timing_ki,
  output logic [4:0]  cfg_carrier_kp,
  output logic [4:0]  cfg_carrier_ki,
  output logic        map_write,
  output logic [7:0]  map_address,
  output logic [15:0] map_write_data,
  input  logic [15:0] map_read_data,
  input  logic [12:0] distance,
  input  logic        window_low,
  input  logic        window_high,
  input  logic        coef_cleared,
  input  logic        timing_lock,
  input  logic        carrier_lock
);

  // register addresses
  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] DELAY_OFFSET = 10'h001;
  localparam logic [9:0] BLANK_CODE = 10'h002;
  localparam logic [9:0] LMS_STEP = 10'h003;
  localparam logic [9:0] TIMING_GAIN = 10'h004;
  localparam logic [9:0] CARRIER_GAIN = 10'h005;
  localparam logic [9:0] STATUS = 10'h008;
  localparam logic [9:0] DISTANCE = 10'h009;

  // defaults
  localparam logic [3:0]  CONTROL_DEFAULT = 4'h0;
  localparam logic [12:0] OFFSET_DEFAULT = 13'd64;
  localparam logic [7:0]  BLANK_DEFAULT = 8'h00;
  localparam logic [4:0]  LMS_STEP_DEFAULT = 5'd12;
  localparam logic [4:0]  TIMING_KP_DEFAULT = 5'd24;
  localparam logic [4:0]  TIMING_KI_DEFAULT = 5'd31;
  localparam logic [4:0]  CARRIER_KP_DEFAULT = 5'd12;
  localparam logic [4:0]  CARRIER_KI_DEFAULT = 5'd20;

  localparam logic [12:0] OFFSET_MIN = 13'd16;
  localparam logic [12:0] OFFSET_MAX = 13'd8176;

  localparam logic [2:0] LAST_STEP = 3'd5;

  // ring reset
  // The synchronized ring reset also feeds a synchronizer, on purpose (below).
  /* verilator lint_off SYNCASYNCNET */
  logic ring_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic node_reset_n;

  pcc_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n | test_mode),
    .sync_rst_n  (ring_reset_n)
  );

  // The node's own state is reset synchronously, two edges behind the forwarding
  // register, so that an assertion close to an edge can never catch the held
  // request half loaded.
  pcc_sync u_node_reset (
    .clk      (ring_clk),
    .async_in (ring_reset_n),
    .sync_out (node_reset_n)
  );

  // ring side state
  logic [3:0]  copy_control;
  logic [12:0] copy_offset;
  logic [7:0]  copy_blank;
  logic [4:0]  copy_lms_step;
  logic [4:0]  copy_timing_kp;
  logic [4:0]  copy_timing_ki;
  logic [4:0]  copy_carrier_kp;
  logic [4:0]  copy_carrier_ki;
  logic        loaded;
  logic [2:0]  reload_step;
  logic        waiting;
  logic        result_valid;
  logic        result_write;
  logic [9:0]  result_address;
  logic [15:0] result_written;
  logic [15:0] result_data;

  // request crossing, held on the ring side
  logic        request_toggle;
  logic        request_write;
  logic        request_reload;
  logic [9:0]  request_address;
  logic [15:0] request_data;

  // response crossing, held in the bank
  logic        acknowledge_toggle;
  logic        response_done;
  logic [15:0] response_data;

  // synchronized into ring
  logic acknowledge_sync;
  logic ready_sync;
  logic window_low_sync;
  logic window_high_sync;
  logic cleared_sync;

  logic ready_flag;

  pcc_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_sync)
  );

  pcc_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk      (ring_clk),
    .async_in ({ready_flag, window_low, window_high, coef_cleared}),
    .sync_out ({ready_sync, window_low_sync, window_high_sync, cleared_sync})
  );

  // The lock flags of the two loops (upd registers of the lock detectors),
  // synchronized for STATUS like the other status bits. Their stages are not
  // reset: the STATUS bits are gated by READY, which reads 0 from either
  // reset until the reload is done, far longer than the two ring_clk cycles
  // in which the stages take the flags.
  logic timing_lock_sync;
  logic carrier_lock_sync;

  pcc_sync #(
    .WIDTH (2)
  ) u_lock_sync (
    .clk      (ring_clk),
    .async_in ({carrier_lock, timing_lock}),
    .sync_out ({carrier_lock_sync, timing_lock_sync})
  );

  // crossing state
  logic toggles_equal;
  logic response_arrives;
  logic crossing_free;
  logic ready;
  logic request_fetched;

  assign toggles_equal = (request_toggle == acknowledge_sync);
  assign response_arrives = waiting && toggles_equal;
  assign crossing_free = toggles_equal && !waiting;
  assign ready = loaded && ready_sync;
  assign request_fetched = (request_address[9:8] == 2'b01) || (!request_write && request_address == DISTANCE);

  // incoming word
  logic        word_write;
  logic        word_ack;
  logic [3:0]  word_node;
  logic [9:0]  word_address;
  logic [15:0] word_data;
  logic        word_here;
  logic        word_copy;
  logic        word_fetched;

  assign word_write = ring_in_data[31];
  assign word_ack = ring_in_data[30];
  assign word_node = ring_in_data[29:26];
  assign word_address = ring_in_data[25:16];
  assign word_data = ring_in_data[15:0];
  assign word_here = ring_in_valid && (word_node == NODE_ID) && !word_ack;
  assign word_copy = (word_address <= CARRIER_GAIN);
  assign word_fetched = (word_address[9:8] == 2'b01) || (!word_write && word_address == DISTANCE);

  // copies as read
  logic [15:0] copy_word [8];

  assign copy_word[0] = {12'd0, copy_control};
  assign copy_word[1] = {3'd0, copy_offset};
  assign copy_word[2] = {8'd0, copy_blank};
  assign copy_word[3] = {11'd0, copy_lms_step};
  assign copy_word[4] = {3'd0, copy_timing_ki, 3'd0, copy_timing_kp};
  assign copy_word[5] = {3'd0, copy_carrier_ki, 3'd0, copy_carrier_kp};
  assign copy_word[6] = 16'd0;
  assign copy_word[7] = 16'd0;

  // written value, masked and clamped
  logic [12:0] offset_clamped;
  logic [15:0] written_value;

  always_comb begin
    if (word_data[12:0] < OFFSET_MIN) begin
      offset_clamped = OFFSET_MIN;
    end else if (word_data[12:0] > OFFSET_MAX) begin
      offset_clamped = OFFSET_MAX;
    end else begin
      offset_clamped = word_data[12:0];
    end
  end

  always_comb begin
    case (word_address)
      CONTROL:      written_value = {12'd0, word_data[3:0]};
      DELAY_OFFSET: written_value = {3'd0, offset_clamped};
      BLANK_CODE:   written_value = {8'd0, word_data[7:0]};
      LMS_STEP:     written_value = {11'd0, word_data[4:0]};
      default:      written_value = {3'd0, word_data[12:8], 3'd0, word_data[4:0]};
    endcase
  end

  // node decisions
  logic result_match;
  logic copy_write;
  logic fetch_start;
  logic fetch_answer;
  logic reload_start;
  logic transfer_start;
  logic word_carried;
  logic [9:0] reload_address;

  assign result_match = result_valid && word_write == result_write && word_address == result_address && (!word_write || word_data == result_written);
  assign copy_write = node_reset_n && word_here && word_write && word_copy && crossing_free && ready;
  assign fetch_start = node_reset_n && word_here && word_fetched && !result_match && crossing_free && ready;
  assign fetch_answer = node_reset_n && word_here && word_fetched && result_match;
  assign reload_start = node_reset_n && !loaded && crossing_free;
  assign transfer_start = copy_write || fetch_start || reload_start;
  assign word_carried = word_here && (word_copy ? (!word_write || copy_write) : (word_fetched ? fetch_answer : 1'b1));
  assign reload_address = (reload_step == LAST_STEP) ? CONTROL : {7'd0, reload_step + 3'd1};

  // read data of the answer
  logic [15:0] status_word;
  logic [15:0] answer_data;
  logic        status_timing_lock;
  logic        status_carrier_lock;

  // A lock bit reads 1 only while READY is 1 and its loop's CONTROL bit, as
  // the ring side's copy holds it, is 1.
  assign status_timing_lock = ready && copy_control[2] && timing_lock_sync;
  assign status_carrier_lock = ready && copy_control[3] && carrier_lock_sync;
  assign status_word = {9'd0, status_carrier_lock, status_timing_lock, cleared_sync, !crossing_free,
                        window_high_sync, window_low_sync, ready};

  always_comb begin
    if (word_write) begin
      answer_data = word_data;
    end else if (word_copy) begin
      answer_data = copy_word[word_address[2:0]];
    end else if (word_address == STATUS) begin
      answer_data = status_word;
    end else if (word_fetched) begin
      answer_data = result_data;
    end else begin
      answer_data = 16'd0;
    end
  end

  // forwarding register
  // The reset synchronizer sits on a scan chain, so test mode keeps its
  // shifting output off the forwarding register's asynchronous reset.
  logic forward_reset_n;

  assign forward_reset_n = ring_reset_n | test_mode;

  always_ff @(posedge ring_clk or negedge forward_reset_n) begin
    if (!forward_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (word_carried) begin
        ring_out_data <= {word_write, 1'b1, word_node, word_address, answer_data};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // copies
  always_ff @(posedge ring_clk) begin
    if (!node_reset_n) begin
      copy_control <= CONTROL_DEFAULT;
      copy_offset <= OFFSET_DEFAULT;
      copy_blank <= BLANK_DEFAULT;
      copy_lms_step <= LMS_STEP_DEFAULT;
      copy_timing_kp <= TIMING_KP_DEFAULT;
      copy_timing_ki <= TIMING_KI_DEFAULT;
      copy_carrier_kp <= CARRIER_KP_DEFAULT;
      copy_carrier_ki <= CARRIER_KI_DEFAULT;
    end else if (copy_write) begin
      case (word_address)
        CONTROL:      copy_control <= written_value[3:0];
        DELAY_OFFSET: copy_offset <= written_value[12:0];
        BLANK_CODE:   copy_blank <= written_value[7:0];
        LMS_STEP:     copy_lms_step <= written_value[4:0];
        TIMING_GAIN: begin
          copy_timing_kp <= written_value[4:0];
          copy_timing_ki <= written_value[12:8];
        end
        default: begin
          copy_carrier_kp <= written_value[4:0];
          copy_carrier_ki <= written_value[12:8];
        end
      endcase
    end
  end

  // wait, fetch result and reload
  always_ff @(posedge ring_clk) begin
    if (!node_reset_n) begin
      waiting <= 1'b0;
      result_valid <= 1'b0;
      result_write <= 1'b0;
      result_address <= 10'd0;
      result_written <= 16'd0;
      result_data <= 16'd0;
      loaded <= 1'b0;
      reload_step <= 3'd0;
    end else begin
      if (transfer_start) begin
        waiting <= 1'b1;
      end else if (response_arrives) begin
        waiting <= 1'b0;
      end

      if (fetch_start || fetch_answer) begin
        result_valid <= 1'b0;
      end else if (response_arrives && !request_reload && request_fetched) begin
        result_valid <= response_done;
        result_write <= request_write;
        result_address <= request_address;
        result_written <= request_data;
        result_data <= response_data;
      end

      if (response_arrives && request_reload) begin
        if (!response_done) begin
          reload_step <= 3'd0;
        end else if (reload_step == LAST_STEP) begin
          reload_step <= 3'd0;
          loaded <= 1'b1;
        end else begin
          reload_step <= reload_step + 3'd1;
        end
      end

      // A new datapath reset is looked for only while the crossing is free, one
      // edge after the last response, because the ready flag may arrive a cycle
      // after the acknowledge that ends the reload.
      if (loaded && crossing_free && !ready_sync) begin
        loaded <= 1'b0;
      end
    end
  end

  // held request, never reset
  always_ff @(posedge ring_clk) begin
    if (transfer_start) begin
      request_toggle <= !request_toggle;
    end

    if (reload_start) begin
      request_write <= 1'b1;
      request_reload <= 1'b1;
      request_address <= reload_address;
      request_data <= copy_word[reload_address[2:0]];
    end else if (copy_write) begin
      request_write <= 1'b1;
      request_reload <= 1'b0;
      request_address <= word_address;
      request_data <= written_value;
    end else if (fetch_start) begin
      request_write <= word_write;
      request_reload <= 1'b0;
      request_address <= word_address;
      request_data <= word_data;
    end
  end

  // datapath register bank (sym)

  logic request_sync;
  logic request_seen;
  logic request_new;
  logic reload_open;
  logic answer_pending;
  logic answer_refused;
  logic answer_ready;
  logic answer_map;
  logic answer_distance;

  pcc_sync u_request_sync (
    .clk      (sym_clk),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  assign request_new = (request_sync != request_seen);

  // request decode
  logic request_map;
  logic request_control_reload;
  logic request_refused;

  assign request_map = (request_address[9:8] == 2'b01);
  assign request_control_reload = request_reload && request_address == CONTROL;
  assign request_refused = request_control_reload && !reload_open;

  always_ff @(posedge sym_clk) begin
    if (rst_dp) begin
      request_seen <= request_sync;
      answer_pending <= 1'b0;

      // Answer a request that the reset discards, and leave the held response
      // alone otherwise, because the ring side may be taking it.
      if (acknowledge_toggle != request_sync) begin
        acknowledge_toggle <= request_sync;
        response_done <= 1'b0;
      end

      ready_flag <= 1'b0;
      reload_open <= 1'b0;
      offset_load <= 1'b0;
      map_write <= 1'b0;
      cfg_cancel <= CONTROL_DEFAULT[0];
      cfg_lms <= CONTROL_DEFAULT[1];
      cfg_timing <= CONTROL_DEFAULT[2];
      cfg_carrier <= CONTROL_DEFAULT[3];
      cfg_offset <= OFFSET_DEFAULT;
      cfg_blank <= BLANK_DEFAULT;
      cfg_lms_step <= LMS_STEP_DEFAULT;
      cfg_timing_kp <= TIMING_KP_DEFAULT;
      cfg_timing_ki <= TIMING_KI_DEFAULT;
      cfg_carrier_kp <= CARRIER_KP_DEFAULT;
      cfg_carrier_ki <= CARRIER_KI_DEFAULT;
    end else begin
      offset_load <= 1'b0;
      map_write <= 1'b0;
      answer_pending <= 1'b0;

      // apply
      if (request_new) begin
        request_seen <= request_sync;
        answer_pending <= 1'b1;
        answer_refused <= request_refused;
        answer_ready <= request_control_reload && reload_open;
        answer_map <= request_map && !request_write;
        answer_distance <= !request_write && request_address == DISTANCE;

        if (request_write && request_map) begin
          map_write <= 1'b1;
          map_write_data <= request_data;
        end
        if (request_map) begin
          map_address <= request_address[7:0];
        end

        if (request_write && !request_refused) begin
          case (request_address)
            CONTROL: begin
              cfg_cancel <= request_data[0];
              cfg_lms <= request_data[1];
              cfg_timing <= request_data[2];
              cfg_carrier <= request_data[3];
            end
            DELAY_OFFSET: begin
              cfg_offset <= request_data[12:0];
              offset_load <= 1'b1;
            end
            BLANK_CODE: cfg_blank <= request_data[7:0];
            LMS_STEP: cfg_lms_step <= request_data[4:0];
            TIMING_GAIN: begin
              cfg_timing_kp <= request_data[4:0];
              cfg_timing_ki <= request_data[12:8];
            end
            CARRIER_GAIN: begin
              cfg_carrier_kp <= request_data[4:0];
              cfg_carrier_ki <= request_data[12:8];
            end
            default: ;
          endcase
        end

        if (request_reload && request_address == DELAY_OFFSET) begin
          reload_open <= 1'b1;
        end else if (request_control_reload) begin
          reload_open <= 1'b0;
        end
      end

      // answer
      if (answer_pending) begin
        acknowledge_toggle <= request_seen;
        response_done <= !answer_refused;
        if (answer_map) begin
          response_data <= map_read_data;
        end else if (answer_distance) begin
          response_data <= {1'b0, carrier_lock, timing_lock, distance};
        end else begin
          response_data <= 16'd0;
        end
        if (answer_ready) begin
          ready_flag <= 1'b1;
        end
      end
    end
  end

endmodule
