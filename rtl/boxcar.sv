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

  function automatic logic at_clamp(input logic [15:0] value, input logic off_diagonal);
    if (off_diagonal) begin
      at_clamp = value == 16'h7fff || value == 16'h8000;
    end else begin
      at_clamp = value == 16'hffff;
    end
  endfunction

  // COLUMN SUMS
  // The line buffer has already cleared every field outside the window row's scene, so a column sum adds all seven
  // fields of a term in any order: the current line, then the six line slots.
  logic [8:0][18:0] column_next;
  logic             saturation_next;

  always_comb begin
    saturation_next = 1'b0;
    for (int field = 0; field < 63; field++) begin
      saturation_next = saturation_next | at_clamp(lb_rows[16*field +: 16], (field < 9 ? field : (field - 9) / 6) >= 3);
    end
  end

  for (genvar term = 0; term < 9; term++) begin : gen_column
    localparam logic OFF_DIAGONAL = term >= 3;
    logic [6:0][18:0] fields;

    assign fields[0] = {{3{OFF_DIAGONAL & lb_rows[16*term+15]}}, lb_rows[16*term +: 16]};
    for (genvar slot = 0; slot < 6; slot++) begin : gen_slot
      localparam int BASE = 144 + 16 * (6 * term + slot);
      assign fields[slot+1] = {{3{OFF_DIAGONAL & lb_rows[BASE+15]}}, lb_rows[BASE +: 16]};
    end

    engine_sum #(.WIDTH(19), .TERMS(7)) column_adder (
      .terms     (fields),
      .carry_in  (1'b0),
      .sum       (column_next[term]),
      .save_sum  (),
      .save_carry()
    );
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
  logic [5:0]            history_live;
  logic [5:0]            history_saturation;
  logic [8:0]            centre;
  logic [8:0][21:0]      sums;

  logic                  shift;
  logic                  column_next_valid;
  logic                  restart_next;
  logic [6:0]            live_next;
  logic [6:0]            saturation_window;
  logic [8:0]            centre_next;

  assign shift = column_valid | (tail_count != 2'd0);
  assign column_next_valid = lb_valid & lb_tag[20];
  assign restart_next = column_next_valid & (lb_tag[8:0] == 9'd0);
  assign live_next = restart ? 7'b0000001 : {history_live[5:0], column_valid};
  assign saturation_window = {history_saturation, column_saturation} & live_next;
  assign centre_next = column_valid ? column_index - 9'd3 : centre + 9'd1;

  // Every term has its own copies of the controls of its running sum, so that none drives more than one sum.
  // Synthesis would merge identical copies, hence the keep.
  logic [8:0] enter_copy;
  logic [8:0] restart_copy;
  logic [8:0] leave_copy;

  for (genvar term = 0; term < 9; term++) begin : term_control
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enter_copy[term] <= 1'b0;
        restart_copy[term] <= 1'b0;
        leave_copy[term] <= 1'b0;
      end else begin
        enter_copy[term] <= column_next_valid;
        restart_copy[term] <= restart_next;
        if (shift) begin
          leave_copy[term] <= live_next[6];
        end
      end
    end
  end

  for (genvar term = 0; term < 9; term++) begin : gen_window
    localparam logic OFF_DIAGONAL = term >= 3;
    logic [18:0] entering;
    logic [18:0] leaving;
    logic [21:0] kept;
    logic [21:0] added;
    logic [21:0] dropped;
    logic [21:0] updated;

    // A restart drops nothing and starts from zero.
    assign entering = column_sum[term] & {19{enter_copy[term]}};
    assign leaving = history[6][term] & {19{leave_copy[term] & ~restart_copy[term]}};
    assign kept = sums[term] & {22{~restart_copy[term]}};
    assign added = {{3{OFF_DIAGONAL & entering[18]}}, entering};
    assign dropped = {{3{OFF_DIAGONAL & leaving[18]}}, leaving};

    engine_sum #(.WIDTH(22), .TERMS(3)) window_adder (
      .terms     ({kept, added, ~dropped}),
      .carry_in  (1'b1),
      .sum       (updated),
      .save_sum  (),
      .save_carry()
    );

    always_ff @(posedge clk) begin
      if (shift) begin
        sums[term] <= updated;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      history <= {history[5:0], column_sum};
      history_saturation <= saturation_window[5:0];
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
      history_live <= 6'd0;
    end else begin
      column_valid <= column_next_valid;
      restart <= restart_next;
      window_valid <= (column_valid & (column_index >= 9'd3)) | (tail_count != 2'd0);
      if (column_valid & (column_index == 9'd511)) begin
        tail_count <= 2'd3;
      end else if (tail_count != 2'd0) begin
        tail_count <= tail_count - 2'd1;
      end
      if (shift) begin
        history_live <= live_next[5:0];
      end
    end
  end

  assign active = column_valid | window_valid | (tail_count != 2'd0);

endmodule
