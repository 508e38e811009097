// Output row buffer
module aw_row_out
  import aw_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            dose_valid,
  input  logic [LANE_COLUMNS-1:0][3:0] dose,
  input  logic            beat_read,
  output logic [63:0]     beat_data
);

  // at most 13 beats of a row wait for the egress at once, so the beats go
  // round a ring of 13 slots
  localparam int RING_SLOTS = 13;
  localparam logic [3:0] LAST_SLOT = 4'(RING_SLOTS - 1);

  localparam int GROUPS = 16 / LANE_COLUMNS;

  logic [$clog2(GROUPS)-1:0]   write_group;
  logic [3:0]                  write_slot;
  logic [RING_SLOTS-1:0]       read_select;
  logic [RING_SLOTS-1:0][GROUPS-1:0][4*LANE_COLUMNS-1:0] slot;

  // write four doses a cycle, read a beat a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_group <= '0;
      write_slot <= '0;
      read_select <= RING_SLOTS'(1);
    end else begin
      if (dose_valid) begin
        write_group <= write_group + 1'b1;
        if (write_group == $clog2(GROUPS)'(GROUPS - 1)) begin
          write_slot <= (write_slot == LAST_SLOT) ? 4'd0 : write_slot + 4'd1;
        end
      end
      if (beat_read) begin
        read_select <= {read_select[RING_SLOTS-2:0], read_select[RING_SLOTS-1]};
      end
    end
  end

  // one gated register of four doses per group
  for (genvar s = 0; s < RING_SLOTS; s++) begin : g_slot
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic        group_clk;
      logic [4*LANE_COLUMNS-1:0] stored;

      aw_clock_gate u_gate (
        .clk         (clk),
        .enable      (dose_valid && write_slot == 4'(s) && write_group == $clog2(GROUPS)'(g)),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        stored <= dose;
      end

      assign slot[s][g] = stored;
    end
  end

  // read through a one-hot slot select to keep the beat path short
  always_comb begin
    beat_data = '0;
    for (int s = 0; s < RING_SLOTS; s++) begin
      beat_data = beat_data | (read_select[s] ? slot[s] : '0);
    end
  end

endmodule
