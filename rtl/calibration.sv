// Applies the active 4x4 complex calibration matrix to each slot.
module calibration (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slot_valid,
  input  logic [127:0] slot_data,
  input  logic [22:0]  slot_tag,
  input  logic [511:0] coef,
  output logic         cal_valid,
  output logic [127:0] cal_data,
  output logic [22:0]  cal_tag,
  output logic         active
);

  // SAMPLE SELECT

  // slot_data and slot_tag are read straight from pixel_input, which holds them until its
  // next slot. Samples are taken one cycle ahead of the coefficients because the next slot
  // may replace slot_data in the cycle of the last coefficient read.
  logic         sample_running;
  logic [3:0]   sample_count;
  logic         sample_valid;
  logic [3:0]   sample_index;          // 4 r + c

  assign sample_valid = slot_valid | sample_running;
  assign sample_index = slot_valid ? 4'd0 : sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_running <= 1'b0;
      sample_count <= 4'd0;
    end else if (sample_valid) begin
      sample_running <= sample_index != 4'd15;
      sample_count <= sample_index + 4'd1;
    end
  end

  // The input column is also kept one-hot, in a copy for each part, so that the sample
  // multiplexers see registers and slot_valid rather than a decoded count. Synthesis would
  // merge identical copies, hence the keep.
  logic [1:0][3:0]    column;          // one-hot sample_count[1:0], by part
  logic [1:0][3:0]    column_select;

  for (genvar part = 0; part < 2; part++) begin : column_copy
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column[part] <= 4'b0001;
      end else if (sample_valid) begin
        column[part] <= slot_valid ? 4'b0010 : {column[part][2:0], column[part][3]};
      end
    end

    assign column_select[part] = slot_valid ? 4'b0001 : column[part];
  end

  logic signed [15:0] early_real;
  logic signed [15:0] early_imag;
  logic               early_valid;
  logic [3:0]         early_index;
  logic [15:0]        early_select;    // one-hot 4 r + c
  logic [15:0]        real_next;
  logic [15:0]        imag_next;

  always_comb begin
    real_next = '0;
    imag_next = '0;
    for (int channel = 0; channel < 4; channel++) begin
      real_next = real_next | (slot_data[112 - 32 * channel +: 16] & {16{column_select[0][channel]}});
      imag_next = imag_next | (slot_data[96 - 32 * channel +: 16] & {16{column_select[1][channel]}});
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      early_real <= real_next;
      early_imag <= imag_next;
      early_index <= sample_index;
      early_select <= 16'd1 << sample_index;
    end
    if (sample_valid && sample_index == 4'd15) begin
      cal_tag <= slot_tag;
    end
  end

  // OPERAND SELECT

  // Coefficients are read only in the 16 cycles after slot_valid. The active bank changes
  // on the edge after scene_copy, so the first read of a new scene sees the new set.
  logic [1:0][15:0]   coef_real;       // by product, real then imaginary
  logic [1:0][15:0]   coef_imag;
  logic [1:0][15:0]   sample_real;
  logic signed [15:0] sample_imag;
  logic [15:0]        sample_imag_inverted;
  logic               operand_valid;
  logic [3:0]         operand_index;
  logic [15:0]        coef_real_next;
  logic [15:0]        coef_imag_next;

  always_comb begin
    coef_real_next = '0;
    coef_imag_next = '0;
    for (int entry = 0; entry < 16; entry++) begin
      coef_real_next = coef_real_next | (coef[32 * entry + 16 +: 16] & {16{early_select[entry]}});
      coef_imag_next = coef_imag_next | (coef[32 * entry +: 16] & {16{early_select[entry]}});
    end
  end

  // The operands that both products read have a copy for each, so that every bit drives the rows
  // of one tree. Synthesis would merge identical copies, hence the keep.
  for (genvar product = 0; product < 2; product++) begin : operand_copy
    (* keep *) always_ff @(posedge clk) begin
      if (early_valid) begin
        coef_real[product] <= coef_real_next;
        coef_imag[product] <= coef_imag_next;
        sample_real[product] <= early_real;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (early_valid) begin
      sample_imag <= early_imag;
      sample_imag_inverted <= ~early_imag;
      operand_index <= early_index;
    end
  end

  // MULTIPLY

  // Each cycle reduces the partial products of one complex product to a carry-save pair per
  // part, and the next cycle adds the pair into the accumulator. The subtracted product uses
  // -(a b) = a ~b + a, so both parts are plain sums of rows.
  localparam int SUM_WIDTH = 35;

  logic [SUM_WIDTH-1:0] coef_imag_wide;
  logic [SUM_WIDTH-1:0] real_save_sum;
  logic [SUM_WIDTH-1:0] real_save_carry;
  logic [SUM_WIDTH-1:0] imag_save_sum;
  logic [SUM_WIDTH-1:0] imag_save_carry;

  assign coef_imag_wide = SUM_WIDTH'($signed(coef_imag[0]));

  carry_save_products #(.WIDTH(16), .COUNT(2), .SUM_WIDTH(SUM_WIDTH)) real_products (
    .multiplicand ({coef_real[0], coef_imag[0]}),
    .multiplier   ({sample_real[0], sample_imag_inverted}),
    .addend       (coef_imag_wide),
    .save_sum     (real_save_sum),
    .save_carry   (real_save_carry)
  );

  carry_save_products #(.WIDTH(16), .COUNT(2), .SUM_WIDTH(SUM_WIDTH)) imag_products (
    .multiplicand ({coef_real[1], coef_imag[1]}),
    .multiplier   ({sample_imag, sample_real[1]}),
    .addend       ('0),
    .save_sum     (imag_save_sum),
    .save_carry   (imag_save_carry)
  );

  logic [SUM_WIDTH-1:0] product_real_sum;
  logic [SUM_WIDTH-1:0] product_real_carry;
  logic [SUM_WIDTH-1:0] product_imag_sum;
  logic [SUM_WIDTH-1:0] product_imag_carry;
  logic                 product_valid;
  logic [3:0]           product_index;
  logic [1:0]           product_first;   // first product of a channel, by part

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_real_sum <= real_save_sum;
      product_real_carry <= real_save_carry;
      product_imag_sum <= imag_save_sum;
      product_imag_carry <= imag_save_carry;
      product_index <= operand_index;
    end
  end

  // Each accumulator clears on a copy of its own. Synthesis would merge identical copies,
  // hence the keep.
  for (genvar part = 0; part < 2; part++) begin : first_copy
    (* keep *) always_ff @(posedge clk) begin
      if (operand_valid) begin
        product_first[part] <= operand_index[1:0] == 2'd0;
      end
    end
  end

  // ACCUMULATE

  logic signed [34:0] sum_real;
  logic signed [34:0] sum_imag;
  logic signed [34:0] base_real;
  logic signed [34:0] base_imag;
  logic signed [34:0] sum_real_next;
  logic signed [34:0] sum_imag_next;
  logic               sum_done;        // sum holds a whole output channel
  logic [1:0]         sum_channel;

  assign base_real = product_first[0] ? 35'sd0 : sum_real;
  assign base_imag = product_first[1] ? 35'sd0 : sum_imag;

  engine_sum #(.WIDTH(SUM_WIDTH), .TERMS(3)) real_accumulator (
    .terms     ({base_real, product_real_sum, product_real_carry}),
    .carry_in  (1'b0),
    .sum       (sum_real_next),
    .save_sum  (),
    .save_carry()
  );

  engine_sum #(.WIDTH(SUM_WIDTH), .TERMS(3)) imag_accumulator (
    .terms     ({base_imag, product_imag_sum, product_imag_carry}),
    .carry_in  (1'b0),
    .sum       (sum_imag_next),
    .save_sum  (),
    .save_carry()
  );

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_real <= sum_real_next;
      sum_imag <= sum_imag_next;
      sum_channel <= product_index[3:2];
    end
  end

  // VALID PIPELINE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_done <= 1'b0;
      cal_valid <= 1'b0;
    end else begin
      early_valid <= sample_valid;
      operand_valid <= early_valid;
      product_valid <= operand_valid;
      sum_done <= product_valid & (product_index[1:0] == 2'd3);
      cal_valid <= sum_done & (sum_channel == 2'd3);
    end
  end

  assign active = early_valid | operand_valid | product_valid | sum_done | cal_valid;

  // OUTPUT

  function automatic logic [15:0] saturate(input logic signed [21:0] scaled);
    if (scaled > 22'sd32767) begin
      return 16'h7FFF;
    end
    if (scaled < -22'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  // Channels are written as they finish and cal_tag is loaded four cycles early, so
  // cal_data and cal_tag are whole only in the cycle of cal_valid.
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (sum_done && sum_channel == 2'(channel)) begin
        cal_data[112 - 32 * channel +: 16] <= saturate(sum_real[34:13]);
        cal_data[96 - 32 * channel +: 16] <= saturate(sum_imag[34:13]);
      end
    end
  end

endmodule
