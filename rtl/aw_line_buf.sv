// Skewed line buffer
module aw_line_buf (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [1:0]      write_enable,
  input  logic [7:0]      write_address,
  input  logic [63:0]     write_data,
  input  logic [3:0]      read_enable,
  input  logic [3:0][7:0] read_address,
  output logic [3:0][31:0] read_data
);

  logic [3:0]       read_pending;
  logic [3:0]       read_done;
  logic [3:0][7:0]  address_q;
  logic [3:0][31:0] bank_data;

  // track reads per bank, index 2 * row parity + word parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_done <= '0;
    end else begin
      read_pending <= read_enable;
      read_done <= read_pending;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        address_clk;
    logic        data_clk;
    logic [7:0]  address;
    logic [31:0] data;

    // hold the read address until the next read of this bank
    aw_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (read_enable[b]),
      .test_enable (test_enable),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= read_address[b];
    end

    // register the read data with no logic in front
    aw_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (read_done[b]),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= bank_data[b];
    end

    assign address_q[b] = address;
    assign read_data[b] = data;
  end

  // banks by row parity and word parity
  aw_sram_2p_256x32 u_bank_0_0 (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[31:0]),
    .read_enable   (read_pending[0]),
    .read_address  (address_q[0]),
    .read_data     (bank_data[0])
  );

  aw_sram_2p_256x32 u_bank_0_1 (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[63:32]),
    .read_enable   (read_pending[1]),
    .read_address  (address_q[1]),
    .read_data     (bank_data[1])
  );

  aw_sram_2p_256x32 u_bank_1_0 (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[31:0]),
    .read_enable   (read_pending[2]),
    .read_address  (address_q[2]),
    .read_data     (bank_data[2])
  );

  aw_sram_2p_256x32 u_bank_1_1 (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[63:32]),
    .read_enable   (read_pending[3]),
    .read_address  (address_q[3]),
    .read_data     (bank_data[3])
  );

endmodule
