// Seven-by-seven boxcar sums of the coherency terms, one window a cycle.
module boxcar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          lb_valid,
  input  logic [1007:0] lb_rows,
  input  logic [22:0]   lb_tag,
  output logic          window_valid,
  output logic [197:0]  window_sums,
  output logic [3:0]    window_flags,
  output logic          active
);

  function automatic logic [18:0] widen(input logic [15:0] value, input logic off_diagonal);
    widen = {{3{off_diagonal & value[15]}}, value};
  endfunction

  function automatic logic at_clamp(input logic [15:0] value, input logic off_diagonal);
    if (off_diagonal) begin
      at_clamp = value == 16'h7fff || value == 16'h8000;
    end else begin
      at_clamp = value == 16'hffff;
    end
  endfunction

  // COLUMN SUMS
  logic [6:0][8:0][18:0] masked_terms;
  logic [8:0][18:0]      column_next;
  logic                  saturation_next;

  always_comb begin
    saturation_next = 1'b0;
    for (int row = 0; row < 7; row++) begin
      for (int term = 0; term < 9; term++) begin
        masked_terms[row][term] = '0;
        if (lb_tag[13+row]) begin
          masked_terms[row][term] = widen(lb_rows[16*(9*row+term) +: 16], term >= 3);
          saturation_next = saturation_next | at_clamp(lb_rows[16*(9*row+term) +: 16], term >= 3);
        end
      end
    end
  end

  for (genvar term = 0; term < 9; term++) begin : gen_column
    assign column_next[term] = masked_terms[0][term]
                             + masked_terms[1][term]
                             + masked_terms[2][term]
                             + masked_terms[3][term]
                             + masked_terms[4][term]
                             + masked_terms[5][term]
                             + masked_terms[6][term];
  end

  logic             column_valid;
  logic [8:0][18:0] column_sum;
  logic             column_saturation;
  logic [8:0]       column_index;
  logic             line_border;
  logic             line_first;
  logic             line_last;

  always_ff @(posedge clk) begin
    if (lb_valid & lb_tag[20]) begin
      column_sum <= column_next;
      column_saturation <= saturation_next;
      column_index <= lb_tag[8:0];
      line_border <= ~&lb_tag[19:13];
      line_first <= lb_tag[21];
      line_last <= lb_tag[22];
    end
  end

  // WINDOW
  // The window sum is a running total. Each shift adds the entering column and subtracts the one that leaves the
  // seven-column history. Column 0 restarts the total and marks the older entries dead rather than clearing them,
  // so that no line sees the one before it. The three shifts after column 511 enter dead zero columns.
  logic                  restart;
  logic [1:0]            tail_count;          // windows left for centres 509 to 511
  logic [6:0][8:0][18:0] history;             // newest column first
  logic [6:0]            history_live;
  logic [5:0]            history_saturation;
  logic [8:0]            centre;
  logic [8:0][21:0]      sums;

  logic                  shift;
  logic [6:0]            live_next;
  logic [6:0]            saturation_window;
  logic [8:0][21:0]      sums_next;
  logic [8:0]            centre_next;

  assign shift = column_valid | (tail_count != 2'd0);
  assign live_next = restart ? 7'b0000001 : {history_live[5:0], column_valid};
  assign saturation_window = {history_saturation, column_saturation} & live_next;
  assign centre_next = column_valid ? column_index - 9'd3 : centre + 9'd1;

  for (genvar term = 0; term < 9; term++) begin : gen_window
    localparam logic OFF_DIAGONAL = term >= 3;
    logic [18:0] entering;
    logic [18:0] leaving;
    logic [21:0] added;
    logic [21:0] dropped;

    assign entering = column_sum[term] & {19{column_valid}};
    assign leaving = history[6][term] & {19{history_live[6]}};
    assign added = {{3{OFF_DIAGONAL & entering[18]}}, entering};
    assign dropped = {{3{OFF_DIAGONAL & leaving[18]}}, leaving};
    assign sums_next[term] = restart ? added : sums[term] + added - dropped;
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      history <= {history[5:0], column_sum};
      history_saturation <= saturation_window[5:0];
      sums <= sums_next;
      centre <= centre_next;
      window_flags[3] <= line_last & (centre_next == 9'd511);
      window_flags[2] <= line_first & (centre_next == 9'd0);
      window_flags[1] <= |saturation_window;
      window_flags[0] <= line_border | (centre_next < 9'd3) | (centre_next > 9'd508);
    end
  end

  assign window_sums = sums;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      restart <= 1'b0;
      window_valid <= 1'b0;
      tail_count <= 2'd0;
      history_live <= 7'd0;
    end else begin
      column_valid <= lb_valid & lb_tag[20];
      restart <= lb_valid & lb_tag[20] & (lb_tag[8:0] == 9'd0);
      window_valid <= (column_valid & (column_index >= 9'd3)) | (tail_count != 2'd0);
      if (column_valid & (column_index == 9'd511)) begin
        tail_count <= 2'd3;
      end else if (tail_count != 2'd0) begin
        tail_count <= tail_count - 2'd1;
      end
      if (shift) begin
        history_live <= live_next;
      end
    end
  end

  assign active = column_valid | window_valid | (tail_count != 2'd0);

endmodule
