// Lane stream sequencer
module aw_lane_seq
  import aw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_index,
  input  logic        station_valid,
  input  logic [11:0] pending_last,
  input  logic [11:0] active_last,
  output logic [1:0]  write_enable,
  output logic [7:0]  write_address,
  output logic        consume,
  output logic [5:0]  group,
  output logic [4:0]  row_slot,
  output logic [11:0] row_index,
  output logic [11:0] row_last,
  output logic        own_valid,
  output logic        own_sof
);

  localparam logic [4:0] LAST_SLOT = 5'(BUFFER_ROWS - 1);
  localparam logic [9:0] LAST_VIRTUAL = 10'(12 * ROW_BEATS - 1);
  localparam logic [5:0] EGRESS_GROUP = 6'd55;

  logic [5:0]  trigger_beat;
  logic [5:0]  beat_count;
  logic [11:0] row_count;
  logic [4:0]  slot_count;
  logic [11:0] field_last;
  logic [6:0]  local_beat;
  logic        in_stripe;
  logic        row_end;
  logic        station_trigger;
  logic        station_last;
  logic        virtual_on;
  logic [9:0]  virtual_count;
  logic        virtual_trigger;
  logic        trigger;
  logic        trigger_delayed;
  logic        row_setup;
  logic        start;
  logic        busy;
  logic [5:0]  production_count;
  logic        field_start;
  logic        egress_start;
  logic        egress_on;
  logic [3:0]  egress_beat;

  // lane 3 triggers on beat 63 and waits one cycle in place of its halo
  assign trigger_beat = (lane_index == 2'd3) ? 6'd63 : {lane_index, 4'd0} + 6'd16;

  // input beats, rows and slots of the beat in the ingress station, so that
  // no port drives more than the station itself
  assign local_beat = {1'b0, beat_count} + 7'd1 - {1'b0, lane_index, 4'd0};
  assign in_stripe = (local_beat <= 7'd17);
  assign row_end = (beat_count == 6'd63);
  assign write_enable = (station_valid && in_stripe) ? (slot_count[0] ? 2'b10 : 2'b01) : 2'b00;
  assign write_address = ({4'd0, slot_count[4:1]} << 4) + ({4'd0, slot_count[4:1]} << 1) + {3'd0, local_beat[4:0]};
  assign station_trigger = station_valid && (beat_count == trigger_beat) && (row_count >= 12'd12);
  assign station_last = station_valid && row_end && (row_count == field_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      row_count <= '0;
      slot_count <= '0;
      field_last <= 12'(MAX_ROWS - 1);
    end else if (station_valid) begin
      beat_count <= beat_count + 6'd1;
      if (row_end) begin
        slot_count <= (slot_count == LAST_SLOT) ? 5'd0 : slot_count + 5'd1;
        row_count <= (row_count == field_last) ? 12'd0 : row_count + 12'd1;
        // the field's broadcast is complete long before its input row 12
        if (row_count == 12'd11) begin
          field_last <= pending_last;
        end
      end
    end
  end

  // virtual beats for the last 12 output rows of a field
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      virtual_on <= 1'b0;
      virtual_count <= '0;
    end else if (station_last) begin
      virtual_on <= 1'b1;
      virtual_count <= '0;
    end else if (virtual_on) begin
      virtual_count <= virtual_count + 10'd1;
      if (virtual_count == LAST_VIRTUAL) begin
        virtual_on <= 1'b0;
      end
    end
  end

  assign virtual_trigger = virtual_on && (virtual_count[5:0] == trigger_beat);
  assign trigger = station_trigger || virtual_trigger;
  assign row_setup = (lane_index == 2'd3) ? trigger_delayed : trigger;

  // production of 64 groups from the second cycle after the trigger
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_delayed <= 1'b0;
      start <= 1'b0;
      busy <= 1'b0;
      production_count <= '0;
    end else begin
      trigger_delayed <= trigger;
      start <= row_setup;
      if (start) begin
        busy <= 1'b1;
        production_count <= 6'd1;
      end else if (busy) begin
        production_count <= production_count + 6'd1;
        if (production_count == 6'd63) begin
          busy <= 1'b0;
        end
      end
    end
  end

  assign consume = start || busy;
  assign group = start ? 6'd0 : production_count;

  // output row, its field and its slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_start <= 1'b1;
      row_index <= '0;
      row_last <= '0;
      row_slot <= LAST_SLOT;
    end else if (row_setup) begin
      if (field_start) begin
        row_index <= '0;
        row_last <= active_last;
        field_start <= 1'b0;
      end else begin
        row_index <= row_index + 12'd1;
        field_start <= (row_index + 12'd1 == row_last);
      end
      row_slot <= (row_slot == LAST_SLOT) ? 5'd0 : row_slot + 5'd1;
    end
  end

  // egress burst of 16 beats, its start registered a cycle ahead of group
  // EGRESS_GROUP so that the egress station selects from a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_start <= 1'b0;
    end else begin
      egress_start <= busy && !start && (production_count == EGRESS_GROUP - 6'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_on <= 1'b0;
      egress_beat <= '0;
    end else if (egress_start) begin
      egress_on <= 1'b1;
      egress_beat <= 4'd1;
    end else if (egress_on) begin
      egress_beat <= egress_beat + 4'd1;
      if (egress_beat == 4'd15) begin
        egress_on <= 1'b0;
      end
    end
  end

  assign own_valid = egress_start || egress_on;
  assign own_sof = egress_start && (lane_index == 2'd0) && (row_index == 12'd0);

  // Check that rows never overlap and that a virtual trigger never meets a
  // real one. The checks are armed only once the reset has been seen, since
  // their state starts unknown at power-up. The arming flop feeds nothing
  // else, so synthesis drops it.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_armed && rst_n && start) begin
      assert (!busy);
    end
    if (check_armed && rst_n && virtual_trigger) begin
      assert (!station_trigger);
    end
  end

endmodule
