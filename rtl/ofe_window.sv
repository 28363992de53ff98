module ofe_window (
  input  logic             clk,
  input  logic             rst,
  input  logic             pass_start,
  input  logic [10:0]      height,

  input  logic             ref_head_valid,
  input  logic [127:0]     ref_head_data,
  output logic             ref_pop,

  input  logic [3:0][6:0]  read_address,
  input  logic [3:0]       read_enable_lo,
  input  logic [3:0]       read_enable_hi,
  output logic [3:0][63:0] read_data_lo,
  output logic [3:0][63:0] read_data_hi,

  input  logic             admit_row_last,
  input  logic             admit_stripe_last,
  output logic [11:0]      rows_ready,
  output logic             fill_odd,
  output logic             fill_write
);

  logic [11:0] fill_row;
  logic [4:0]  fill_beat;
  logic        fill_open;
  logic [4:0]  fill_lead;
  logic [11:0] window_rows;
  logic [8:1]  release_row;
  logic [8:1]  release_stripe;
  logic        row_done;

  logic [3:0]  write_enable;
  logic [6:0]  write_address;

  // fill control
  assign ref_pop = ref_head_valid & fill_open & ~fill_lead[4];
  assign row_done = ref_pop & (fill_beat == 5'd31);
  assign rows_ready = fill_row;
  assign fill_write = ref_pop;

  always_ff @(posedge clk) begin
    window_rows <= {1'b0, height} + 12'd12;
  end

  // a row is released 9 cycles after its last admission, 8 in this delay line and 1 in the lead counter
  always_ff @(posedge clk) begin
    if (rst) begin
      release_row <= '0;
      release_stripe <= '0;
    end else begin
      release_row <= {release_row[7:1], admit_row_last};
      release_stripe <= {release_stripe[7:1], admit_stripe_last};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_row <= '0;
      fill_beat <= '0;
      fill_open <= 1'b0;
      fill_lead <= '0;
      fill_odd <= 1'b0;
    end else if (pass_start) begin
      fill_row <= '0;
      fill_beat <= '0;
      fill_open <= 1'b1;
      fill_lead <= '0;
      fill_odd <= 1'b0;
    end else if (release_stripe[8]) begin
      fill_row <= '0;
      fill_beat <= '0;
      fill_open <= 1'b1;
      fill_lead <= '0;
      fill_odd <= ~fill_odd;
    end else begin
      if (ref_pop) begin
        fill_beat <= fill_beat + 5'd1;
      end
      if (row_done) begin
        fill_row <= fill_row + 12'd1;
        fill_open <= (fill_row + 12'd1 != window_rows);
      end
      if (row_done & ~release_row[8]) begin
        fill_lead <= fill_lead + 5'd1;
      end
      if (~row_done & release_row[8]) begin
        fill_lead <= fill_lead - 5'd1;
      end
    end
  end

  // each beat writes both banks of its row parity
  assign write_address = {fill_row[2:1], fill_beat};

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      write_enable[slot] = ref_pop & (fill_row[0] == slot[1]) & (fill_row[3] == slot[0]);
    end
  end

  // macros, bank index {row parity, column parity}
  ofe_regfile_128x64 u_bank00_lo (
    .clk          (clk),
    .read_addr    (read_address[0]),
    .read_enable  (read_enable_lo[0]),
    .read_data    (read_data_lo[0]),
    .write_addr   (write_address),
    .write_enable (write_enable[0]),
    .write_data   (ref_head_data[63:0])
  );

  ofe_regfile_128x64 u_bank00_hi (
    .clk          (clk),
    .read_addr    (read_address[0]),
    .read_enable  (read_enable_hi[0]),
    .read_data    (read_data_hi[0]),
    .write_addr   (write_address),
    .write_enable (write_enable[1]),
    .write_data   (ref_head_data[63:0])
  );

  ofe_regfile_128x64 u_bank01_lo (
    .clk          (clk),
    .read_addr    (read_address[1]),
    .read_enable  (read_enable_lo[1]),
    .read_data    (read_data_lo[1]),
    .write_addr   (write_address),
    .write_enable (write_enable[0]),
    .write_data   (ref_head_data[127:64])
  );

  ofe_regfile_128x64 u_bank01_hi (
    .clk          (clk),
    .read_addr    (read_address[1]),
    .read_enable  (read_enable_hi[1]),
    .read_data    (read_data_hi[1]),
    .write_addr   (write_address),
    .write_enable (write_enable[1]),
    .write_data   (ref_head_data[127:64])
  );

  ofe_regfile_128x64 u_bank10_lo (
    .clk          (clk),
    .read_addr    (read_address[2]),
    .read_enable  (read_enable_lo[2]),
    .read_data    (read_data_lo[2]),
    .write_addr   (write_address),
    .write_enable (write_enable[2]),
    .write_data   (ref_head_data[63:0])
  );

  ofe_regfile_128x64 u_bank10_hi (
    .clk          (clk),
    .read_addr    (read_address[2]),
    .read_enable  (read_enable_hi[2]),
    .read_data    (read_data_hi[2]),
    .write_addr   (write_address),
    .write_enable (write_enable[3]),
    .write_data   (ref_head_data[63:0])
  );

  ofe_regfile_128x64 u_bank11_lo (
    .clk          (clk),
    .read_addr    (read_address[3]),
    .read_enable  (read_enable_lo[3]),
    .read_data    (read_data_lo[3]),
    .write_addr   (write_address),
    .write_enable (write_enable[2]),
    .write_data   (ref_head_data[127:64])
  );

  ofe_regfile_128x64 u_bank11_hi (
    .clk          (clk),
    .read_addr    (read_address[3]),
    .read_enable  (read_enable_hi[3]),
    .read_data    (read_data_hi[3]),
    .write_addr   (write_address),
    .write_enable (write_enable[3]),
    .write_data   (ref_head_data[127:64])
  );

endmodule
