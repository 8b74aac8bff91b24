// ----------------------------------------------------------------------------
// mce_state.sv   Path state memory, four interleaved SRAM banks
// ----------------------------------------------------------------------------

module mce_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_valid,
  input  logic [9:0]  rd_path,
  output logic        rd_accept,
  output logic        rd_data_valid,
  output logic [63:0] rd_data,
  input  logic        wr_valid,
  input  logic [9:0]  wr_path,
  input  logic [63:0] wr_data
);

  // ==========================================================================
  // Bank selects
  // ==========================================================================

  logic [3:0] write_hit;
  logic [3:0] read_hit;

  assign rd_accept = rd_valid && !(wr_valid && (wr_path[1:0] == rd_path[1:0]));

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_hit[bank] = wr_valid && (wr_path[1:0] == 2'(bank));
      read_hit[bank]  = rd_accept && (rd_path[1:0] == 2'(bank));
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [63:0] bank_rdata [4];
  logic [7:0]  bank_addr  [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_addr[bank] = write_hit[bank] ? wr_path[9:2] : rd_path[9:2];
    end
  end

  mce_sram_bank u_bank0 (
    .clk   (clk),
    .ce    (write_hit[0] | read_hit[0]),
    .we    (write_hit[0]),
    .addr  (bank_addr[0]),
    .wdata (wr_data),
    .rdata (bank_rdata[0])
  );

  mce_sram_bank u_bank1 (
    .clk   (clk),
    .ce    (write_hit[1] | read_hit[1]),
    .we    (write_hit[1]),
    .addr  (bank_addr[1]),
    .wdata (wr_data),
    .rdata (bank_rdata[1])
  );

  mce_sram_bank u_bank2 (
    .clk   (clk),
    .ce    (write_hit[2] | read_hit[2]),
    .we    (write_hit[2]),
    .addr  (bank_addr[2]),
    .wdata (wr_data),
    .rdata (bank_rdata[2])
  );

  mce_sram_bank u_bank3 (
    .clk   (clk),
    .ce    (write_hit[3] | read_hit[3]),
    .we    (write_hit[3]),
    .addr  (bank_addr[3]),
    .wdata (wr_data),
    .rdata (bank_rdata[3])
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================

  logic       read_pending_q;
  logic [1:0] read_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_bank_q    <= 2'd0;
      rd_data_valid  <= 1'b0;
    end else begin
      read_pending_q <= rd_accept;
      read_bank_q    <= rd_path[1:0];
      rd_data_valid  <= read_pending_q;
    end
  end

  // Loads every cycle, because rd_data_valid qualifies it and an enable would
  // add a multiplexer to each of the 64 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= bank_rdata[read_bank_q];
    end
  end

endmodule
