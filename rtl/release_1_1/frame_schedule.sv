module frame_schedule
  import demapper_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic [2:0] partition_id,
  input  logic       bist_mode,

  input  logic       lane_valid,
  input  logic       lane_start,
  input  logic [5:0] lane_tag,

  output logic       slot_take,
  output logic       slot_valid,
  output logic [2:0] slot_pair,
  output logic [6:0] slot_index,

  output logic       window_valid,
  output logic [2:0] window_pair,
  output logic       window_first,
  output logic       window_parity,
  output logic       window_close,
  output logic       old_parity,
  output logic       output_enable,

  input  logic       coef_written,
  input  logic [5:0] coef_written_row,

  output logic       tag_error_set,
  output logic       late_error_set
);

  localparam logic [6:0] LAST_PHASE = 7'(WINDOW_VECTORS - 1);
  localparam logic [6:0] OLD_PHASE_START = 7'((2 * WINDOW_VECTORS - BUFFER_VECTORS) % WINDOW_VECTORS);
  localparam logic [7:0] OUTPUT_ROTATION = 8'(WINDOW_VECTORS + BUFFER_VECTORS);

  // close offsets and hop of this partition
  logic [6:0] offset_table [PAIRS];
  logic [6:0] offset_next_table [PAIRS];
  logic [2:0] hop;
  logic [6:0] watch_limit;

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      offset_table[k] = 7'(close_offset(int'(partition_id), k));
      offset_next_table[k] = 7'(close_offset(int'(partition_id), k) + 1);
    end
  end

  assign hop = 3'(hop_count(int'(partition_id)));
  assign watch_limit = 7'(WINDOW_VECTORS) - 7'(hop);

  // beat and rotation counters
  logic       aligned;
  logic [4:0] beat_count;
  logic       slot_next;
  logic [6:0] phase;
  logic       epoch_parity;
  logic [6:0] old_phase;
  logic       old_epoch_parity;
  logic [6:0] rotation_index;
  logic [7:0] rotation_count;

  logic       beat_valid;
  logic [4:0] beat;
  logic       rotation_end;
  logic [6:0] current_phase;
  logic       current_epoch_parity;
  logic [6:0] current_old_phase;
  logic       current_old_epoch_parity;
  logic [6:0] current_index;
  logic [7:0] current_count;

  assign beat_valid = lane_valid & (lane_start | aligned);
  assign beat = lane_start ? 5'd0 : beat_count;
  assign rotation_end = ~lane_start & (beat_count == 5'd31);
  assign current_phase = lane_start ? 7'd0 : phase;
  assign current_epoch_parity = lane_start ? 1'b0 : epoch_parity;
  assign current_old_phase = lane_start ? OLD_PHASE_START : old_phase;
  assign current_old_epoch_parity = lane_start ? 1'b0 : old_epoch_parity;
  assign current_index = lane_start ? 7'd0 : rotation_index;
  assign current_count = lane_start ? 8'd0 : rotation_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
      beat_count <= 5'd0;
      slot_next <= partition_id[1:0] == 2'd0;
    end else if (beat_valid) begin
      aligned <= 1'b1;
      beat_count <= beat + 5'd1;
      slot_next <= beat[1:0] + 2'd1 == partition_id[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || (beat_valid && lane_start)) begin
      phase <= 7'd0;
      epoch_parity <= 1'b0;
      old_phase <= OLD_PHASE_START;
      old_epoch_parity <= 1'b0;
      rotation_index <= 7'd0;
      rotation_count <= 8'd0;
    end else if (beat_valid && rotation_end) begin
      phase <= (phase == LAST_PHASE) ? 7'd0 : phase + 7'd1;
      epoch_parity <= epoch_parity ^ (phase == LAST_PHASE);
      old_phase <= (old_phase == LAST_PHASE) ? 7'd0 : old_phase + 7'd1;
      old_epoch_parity <= old_epoch_parity ^ (old_phase == LAST_PHASE);
      rotation_index <= rotation_index + 7'd1;
      rotation_count <= (rotation_count == OUTPUT_ROTATION) ? rotation_count : rotation_count + 8'd1;
    end
  end

  // slot match
  // the match of the next beat is kept in a register because slot_take
  // enables every register of the slot stage.
  assign slot_take = lane_valid & ~bist_mode & (lane_start ? (partition_id[1:0] == 2'd0) : (aligned & slot_next));

  logic [5:0] slot_tag;
  logic       slot_eligible;
  logic       slot_first;
  logic       slot_parity;
  logic       slot_close;
  logic       slot_old_parity;
  logic [6:0] current_offset;

  // the window positions are compared with the pair's close offset as the
  // beat is taken, and only their outcomes are kept
  assign current_offset = offset_table[beat[4:2]];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= slot_take;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      slot_pair <= beat[4:2];
      slot_index <= current_index;
      slot_tag <= lane_tag;
      slot_eligible <= current_count == OUTPUT_ROTATION;
      slot_first <= (current_count == 8'd0) | (current_phase == offset_next_table[beat[4:2]]);
      slot_parity <= current_epoch_parity ^ (current_phase > current_offset);
      slot_close <= (current_count >= 8'(WINDOW_VECTORS)) & (current_phase == current_offset);
      slot_old_parity <= current_old_epoch_parity ^ (current_old_phase > current_offset);
    end
  end

  // window position of the new and the old vector
  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      tag_error_set <= 1'b0;
    end else begin
      window_valid <= slot_valid;
      tag_error_set <= slot_valid & (slot_tag != {partition_id, slot_pair});
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      window_pair <= slot_pair;
      window_first <= slot_first;
      window_parity <= slot_parity;
      window_close <= slot_close;
      old_parity <= slot_old_parity;
      output_enable <= slot_eligible;
    end
  end

  // late coefficient monitor
  // a packet that arrives during BIST is lost, and rst_n follows the run, so
  // the watch stands down in BIST mode.
  // windows of one partition close at least 384 beats apart, so one watch
  // serves every pair. The count starts at 3 because the close is seen two
  // cycles after the vector reached the lane register, and the limit is one
  // above the write budget because coef_written follows the write by a cycle.
  logic       watch_armed;
  logic [6:0] watch_elapsed;
  logic [5:0] watch_row;
  logic       watch_written;
  logic       watch_expired;

  assign watch_written = coef_written & (coef_written_row == watch_row);
  assign watch_expired = watch_armed & ~watch_written & (watch_elapsed == watch_limit);

  always_ff @(posedge clk) begin
    if (reset) begin
      watch_armed <= 1'b0;
      late_error_set <= 1'b0;
    end else begin
      late_error_set <= watch_expired;
      if (bist_mode) begin
        watch_armed <= 1'b0;
      end else if (window_valid && window_close) begin
        watch_armed <= 1'b1;
      end else if (watch_written || watch_expired) begin
        watch_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid && window_close) begin
      watch_elapsed <= 7'd3;
      watch_row <= {2'b00, window_pair, window_parity};
    end else if (watch_armed) begin
      watch_elapsed <= watch_elapsed + 7'd1;
    end
  end

`ifndef SYNTHESIS
  // the checks wait for the first reset, because no register holds a defined state at power-up
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  coefficient_in_time: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !watch_expired);
`endif

endmodule
