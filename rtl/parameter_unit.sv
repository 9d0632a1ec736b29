// Entropy, anisotropy, mean alpha, span and class of each engine result.
module parameter_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         result_valid,
  input  logic [74:0]  result_lambda,
  input  logic [107:0] result_v,
  input  logic [27:0]  result_tag,
  input  logic [95:0]  thresholds,
  input  logic [95:0]  pending_thresholds,
  input  logic         pending_valid,
  output logic         promote,
  output logic         param_valid,
  output logic [63:0]  param_word,
  output logic         param_first,
  output logic         param_last,
  output logic         active
);

  // SCHEDULE
  // Step k of the timeline is the k-th cycle of a result's processing. The
  // three eigenpairs (items) follow each other ITEM_STRIDE steps apart, and
  // every shared resource is used at steps that differ modulo 15. Results
  // therefore start only on a 15-cycle frame, so that any two in flight are a
  // whole number of frames apart and never meet on a resource. The angle
  // issue takes the root as it leaves the interpolator, two steps after the
  // root issue.
  localparam int ITEM_STRIDE = 5;
  localparam int SQUARE_RE = 0;       // multiplier issues, per item
  localparam int SQUARE_IM = 1;
  localparam int ANGLE = 9;
  localparam int ENTROPY_TERM = 12;
  localparam int ALPHA_TERM = 13;
  localparam int ARC_ISSUE = 5;       // interpolator issues, per item
  localparam int ROOT_ISSUE = 7;
  localparam int LOG_ISSUE = 8;
  localparam int TOTAL_LOG = 4;       // once per result
  localparam int SORT = 13;
  localparam int SIDE_LOAD = 14;
  localparam int MANTISSA_COPY = 19;
  localparam int DIVIDE_LOAD = 28;
  localparam int SIDE_WRITE = 28;
  localparam int SPAN_STEPS = 10;
  localparam int FINAL = 42;
  localparam int INTERPOLATOR_LATENCY = 2;
  localparam int STEPS = FINAL + 1;
  localparam logic [3:0] FRAME_END = 4'd14;

  localparam logic [1:0] FUNCTION_IDLE = 2'd0;
  localparam logic [1:0] FUNCTION_LOG = 2'd1;
  localparam logic [1:0] FUNCTION_ROOT = 2'd2;
  localparam logic [1:0] FUNCTION_ARC = 2'd3;

  localparam logic [1:0] KIND_SQUARE = 2'd0;
  localparam logic [1:0] KIND_ANGLE = 2'd1;
  localparam logic [1:0] KIND_ENTROPY = 2'd2;
  localparam logic [1:0] KIND_ALPHA = 2'd3;
  localparam logic [5:0] WEIGHT_SHIFT = 6'd9;

  // FRAME
  // The frame counter waits at its last slot when nothing is in flight, so an
  // idle unit starts a result one cycle after taking it.
  logic [STEPS-1:0] timeline;
  logic [STEPS-1:0] timeline_next;
  logic [3:0]       slot;
  logic             waiting;
  logic             start;

  assign start = waiting && slot == FRAME_END;
  assign timeline_next = {timeline[STEPS-2:0], start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeline <= '0;
      slot <= FRAME_END;
      waiting <= 1'b0;
    end else begin
      timeline <= timeline_next;
      if (slot != FRAME_END) begin
        slot <= slot + 4'd1;
      end else if (waiting || |timeline) begin
        slot <= 4'd0;
      end
      waiting <= result_valid || (waiting && !start);
    end
  end

  // INPUT CAPTURE
  // A result waits in the arrival registers for the frame to end, and is
  // copied to the working registers as it starts.
  logic [71:0]  arrival_lambda;  // clamped at zero
  logic [107:0] arrival_v;
  logic [27:0]  arrival_tag;
  logic [23:0]  lambda [3];
  logic [107:0] v_row;
  logic [23:0]  trace;
  logic [3:0]   flags;           // {last, first, saturation, border}
  logic [23:0]  late_lambda;
  logic [25:0]  total;
  logic [2:0]   order;           // {lambda 1 < 2, lambda 0 < 2, lambda 0 < 1}

  always_ff @(posedge clk) begin
    if (result_valid) begin
      for (int item = 0; item < 3; item++) begin
        arrival_lambda[24*item +: 24] <= result_lambda[25*item+24] ? 24'd0 : result_lambda[25*item +: 24];
      end
      arrival_v <= result_v;
      arrival_tag <= result_tag;
    end
  end

  logic [25:0]  total_next;

  engine_sum #(
    .WIDTH (26),
    .TERMS (3)
  ) u_total (
    .terms      ({26'(arrival_lambda[71:48]), 26'(arrival_lambda[47:24]), 26'(arrival_lambda[23:0])}),
    .carry_in   (1'b0),
    .sum        (total_next),
    .save_sum   (),
    .save_carry ()
  );

  always_ff @(posedge clk) begin
    if (start) begin
      for (int item = 0; item < 3; item++) begin
        lambda[item] <= arrival_lambda[24*item +: 24];
      end
      v_row <= arrival_v;
      trace <= arrival_tag[27:4];
      flags <= arrival_tag[3:0];
      total <= total_next;
      order[0] <= arrival_lambda[23:0] < arrival_lambda[47:24];
      order[1] <= arrival_lambda[23:0] < arrival_lambda[71:48];
      order[2] <= arrival_lambda[47:24] < arrival_lambda[71:48];
    end
  end

  // The third item takes its logarithm after the next result may have
  // started, so its eigenvalue is kept one step longer.
  always_ff @(posedge clk) begin
    if (timeline[SIDE_LOAD]) begin
      late_lambda <= lambda[2];
    end
  end

  // MULTIPLIER ISSUE
  // The kind of each issue is decoded into registers in the cycle before it,
  // and every source of an operand is a register, so the operand multiplexers
  // are a single AND-OR level. The parts of V are selected in that cycle too
  // and made positive in the issue cycle. The first part is taken from the
  // arrival registers, because v_row is only loaded on the edge that starts the
  // result.
  localparam int SELECT_SQUARE = 0;
  localparam int SELECT_ANGLE = 1;
  localparam int SELECT_ENTROPY = 2;
  localparam int SELECT_ALPHA = 3;

  logic [20:0] function_result;
  logic [3:0]  function_half;
  logic [5:0]  angle_shift;
  logic [3:0]  select_decoded;
  logic [1:0]  kind_decoded;
  logic        first_decoded;
  logic [1:0][3:0] select;     // copy 0 for operand_a and the tag, 1 for operand_b
  logic [3:0]  issue_control;  // {valid, kind, first term}
  logic [17:0] part;
  logic [17:0] square_part;
  logic [17:0] magnitude;
  logic        square_high;    // part of magnitude 1.0 or more
  logic [15:0] operand_a;
  logic [17:0] operand_b;
  logic [11:0] issue_tag;      // {valid, kind, first term, flag high, flag low, shift}
  logic [15:0] weight;
  logic [5:0]  weight_shift;
  logic [17:0] difference;
  logic [15:0] arc_factor;
  logic [14:0] alpha_angle;
  logic [1:0]  sector;       // {full, upper}

  always_comb begin
    select_decoded = 4'd0;
    kind_decoded = KIND_SQUARE;
    first_decoded = 1'b0;
    part = 18'd0;
    for (int item = 0; item < 3; item++) begin
      if (timeline_next[ITEM_STRIDE*item+SQUARE_RE]) begin
        select_decoded[SELECT_SQUARE] = 1'b1;
        first_decoded = 1'b1;
        part = part | (item == 0 ? arrival_v[18 +: 18] : v_row[36*item+18 +: 18]);
      end
      if (timeline_next[ITEM_STRIDE*item+SQUARE_IM]) begin
        select_decoded[SELECT_SQUARE] = 1'b1;
        part = part | v_row[36*item +: 18];
      end
      if (timeline_next[ITEM_STRIDE*item+ANGLE]) begin
        select_decoded[SELECT_ANGLE] = 1'b1;
        kind_decoded = KIND_ANGLE;
      end
      if (timeline_next[ITEM_STRIDE*item+ENTROPY_TERM]) begin
        select_decoded[SELECT_ENTROPY] = 1'b1;
        kind_decoded = KIND_ENTROPY;
        first_decoded = first_decoded || item == 0;
      end
      if (timeline_next[ITEM_STRIDE*item+ALPHA_TERM]) begin
        select_decoded[SELECT_ALPHA] = 1'b1;
        kind_decoded = KIND_ALPHA;
        first_decoded = first_decoded || item == 0;
      end
    end
  end


  // Synthesis would merge identical copies, hence the keep.
  for (genvar copy = 0; copy < 2; copy++) begin : select_copy
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select[copy] <= 4'd0;
      end else begin
        select[copy] <= select_decoded;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_control <= 4'd0;
    end else begin
      issue_control <= {|select_decoded, kind_decoded, first_decoded};
    end
  end

  always_ff @(posedge clk) begin
    square_part <= part;
  end

  engine_adder #(
    .WIDTH (18),
    .FAST  (1)
  ) u_magnitude (
    .a        (square_part ^ {18{square_part[17]}}),
    .b        (18'd0),
    .carry_in (square_part[17]),
    .sum      (magnitude)
  );

  assign square_high = |magnitude[17:16];

  // OPERANDS
  // The selects are one-hot, since the issues of the results in flight fall on
  // different steps modulo 15. The root reaches the angle issue straight from
  // the interpolator's result register, in the cycle it arrives.
  logic weight_term;

  assign weight_term = select[0][SELECT_ENTROPY] || select[0][SELECT_ALPHA];
  assign angle_shift = 6'd33 - {2'b00, function_half};

  assign operand_a = ({16{select[0][SELECT_SQUARE]}} & magnitude[15:0])
                   | ({16{select[0][SELECT_ANGLE]}} & function_result[15:0])
                   | ({16{weight_term}} & weight);
  assign operand_b = ({18{select[1][SELECT_SQUARE]}} & {2'b00, magnitude[15:0]})
                   | ({18{select[1][SELECT_ANGLE]}} & {2'b00, arc_factor})
                   | ({18{select[1][SELECT_ENTROPY]}} & difference)
                   | ({18{select[1][SELECT_ALPHA]}} & {3'b000, alpha_angle});
  assign issue_tag = {issue_control,
                      (select[0][SELECT_SQUARE] && square_high) || (select[0][SELECT_ANGLE] && sector[1]),
                      select[0][SELECT_ANGLE] && sector[0],
                      ({6{select[0][SELECT_ANGLE]}} & angle_shift) | ({6{weight_term}} & weight_shift)};

  logic [33:0] product;
  logic [11:0] product_tag;

  param_multiplier #(
    .TAG_WIDTH (12)
  ) u_multiplier (
    .clk       (clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .tag_in    (issue_tag),
    .product   (product),
    .tag_out   (product_tag)
  );

  // MULTIPLIER WRITE-BACK
  // The complement 2^32 - |v|^2 is accumulated beside the square, so that the
  // fold below is a multiplexer in front of the arcsine table and the root
  // argument register.
  logic        product_valid;
  logic [1:0]  product_kind;
  logic        product_first;
  logic        product_flag_high;
  logic        product_flag_low;
  logic [21:0] shifted;
  logic [32:0] square_sum;
  logic [32:0] square_complement;  // modulo 2^33
  logic [32:0] square_next;
  logic [32:0] complement_next;
  logic        square_over;
  logic [21:0] entropy_sum;
  logic [21:0] alpha_sum;

  assign product_valid = product_tag[11];
  assign product_kind = product_tag[10:9];
  assign product_first = product_tag[8];
  assign product_flag_high = product_tag[7];
  assign product_flag_low = product_tag[6];
  assign shifted = 22'(product >> product_tag[5:0]);

  engine_adder #(
    .WIDTH (33),
    .FAST  (1)
  ) u_square_adder (
    .a        (product_first ? 33'd0 : square_sum),
    .b        (product[32:0]),
    .carry_in (1'b0),
    .sum      (square_next)
  );

  engine_adder #(
    .WIDTH (33),
    .FAST  (1)
  ) u_complement_adder (
    .a        (product_first ? 33'h1_0000_0000 : square_complement),
    .b        (~product[32:0]),
    .carry_in (1'b1),
    .sum      (complement_next)
  );

  always_ff @(posedge clk) begin
    if (product_valid && product_kind == KIND_SQUARE) begin
      square_sum <= square_next;
      square_complement <= complement_next;
      square_over <= product_flag_high || (square_over && !product_first);
    end
    if (product_valid && product_kind == KIND_ANGLE) begin
      if (product_flag_high) begin
        alpha_angle <= 15'd0;
      end else if (product_flag_low) begin
        alpha_angle <= {1'b0, shifted[13:0]};
      end else begin
        alpha_angle <= 15'd16384 - {1'b0, shifted[13:0]};
      end
    end
  end

  // The entropy and alpha terms are added one cycle after the shift, to keep
  // the shifter and the adder in separate cycles.
  logic [21:0] term;
  logic [2:0]  term_kind;  // {alpha, entropy, first}
  logic [21:0] entropy_next;
  logic [21:0] alpha_next;

  engine_adder #(
    .WIDTH (22),
    .FAST  (1)
  ) u_entropy_adder (
    .a        (term_kind[0] ? 22'd0 : entropy_sum),
    .b        (term),
    .carry_in (1'b0),
    .sum      (entropy_next)
  );

  engine_adder #(
    .WIDTH (22),
    .FAST  (1)
  ) u_alpha_adder (
    .a        (term_kind[0] ? 22'd0 : alpha_sum),
    .b        (term),
    .carry_in (1'b0),
    .sum      (alpha_next)
  );

  always_ff @(posedge clk) begin
    term <= shifted;
    term_kind[2] <= product_valid && product_kind == KIND_ALPHA;
    term_kind[1] <= product_valid && product_kind == KIND_ENTROPY;
    term_kind[0] <= product_first;
    if (term_kind[1]) begin
      entropy_sum <= entropy_next;
    end
    if (term_kind[2]) begin
      alpha_sum <= alpha_next;
    end
  end

  // FOLDED SQUARE
  // u = min(|v|^2, 1 - |v|^2) at 2^-32, and alpha is then the angle itself
  // (upper) or its complement. A part of magnitude 1.0 or more is full.
  logic [31:0] folded;
  logic        full;
  logic        upper;

  assign full = square_over || square_sum[32];
  assign upper = square_sum[31];
  assign folded = upper ? square_complement[31:0] : square_sum[31:0];

  // INTERPOLATOR
  // The log3 and square-root argument is selected into function_operand two
  // steps before its issue and normalized into the interpolator's registers in
  // the next step. The issue, the root load and the normalization are decoded a
  // cycle ahead.
  logic [1:0]  function_issue;
  logic [1:0]  issue_decoded;
  logic        root_load;
  logic        root_load_decoded;
  logic        function_load;
  logic        function_load_decoded;
  logic [31:0] function_operand;
  logic [15:0] mantissa;
  logic [4:0]  exponent;

  always_comb begin
    issue_decoded = FUNCTION_IDLE;
    root_load_decoded = 1'b0;
    function_load_decoded = timeline_next[TOTAL_LOG-1];
    if (timeline_next[TOTAL_LOG]) begin
      issue_decoded = FUNCTION_LOG;
    end
    for (int item = 0; item < 3; item++) begin
      if (timeline_next[ITEM_STRIDE*item+ARC_ISSUE]) begin
        issue_decoded = FUNCTION_ARC;
      end
      if (timeline_next[ITEM_STRIDE*item+ROOT_ISSUE]) begin
        issue_decoded = FUNCTION_ROOT;
      end
      if (timeline_next[ITEM_STRIDE*item+LOG_ISSUE]) begin
        issue_decoded = FUNCTION_LOG;
      end
      root_load_decoded = root_load_decoded || timeline_next[ITEM_STRIDE*item+ROOT_ISSUE-2];
      function_load_decoded = function_load_decoded || timeline_next[ITEM_STRIDE*item+ROOT_ISSUE-1]
                           || timeline_next[ITEM_STRIDE*item+LOG_ISSUE-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      function_issue <= FUNCTION_IDLE;
      root_load <= 1'b0;
      function_load <= 1'b0;
    end else begin
      function_issue <= issue_decoded;
      root_load <= root_load_decoded;
      function_load <= function_load_decoded;
    end
  end

  always_ff @(posedge clk) begin
    function_operand <= ({32{timeline[TOTAL_LOG-2]}} & {6'd0, total})
                      | ({32{root_load}} & folded)
                      | ({32{timeline[LOG_ISSUE-2]}} & {8'd0, lambda[0]})
                      | ({32{timeline[ITEM_STRIDE+LOG_ISSUE-2]}} & {8'd0, lambda[1]})
                      | ({32{timeline[2*ITEM_STRIDE+LOG_ISSUE-2]}} & {8'd0, late_lambda});
  end

  param_interpolator u_interpolator (
    .clk         (clk),
    .load        (function_load),
    .operand     (function_operand),
    .issue       (function_issue),
    .arc_operand (folded[31:19]),
    .mantissa    (mantissa),
    .exponent    (exponent),
    .result      (function_result),
    .result_half (function_half)
  );

  // INTERPOLATOR CAPTURE
  logic [15:0] total_mantissa;
  logic [4:0]  total_exponent;
  logic [20:0] total_log;
  logic [20:0] log_difference;  // below 2^20, since the total is under 3^16 times any eigenvalue
  logic        item_log_issue;
  logic        arc_issue;
  logic        arc_capture;
  logic        difference_capture;

  assign log_difference = total_log - function_result;

  always_comb begin
    item_log_issue = 1'b0;
    arc_issue = 1'b0;
    arc_capture = 1'b0;
    difference_capture = 1'b0;
    for (int item = 0; item < 3; item++) begin
      item_log_issue = item_log_issue || timeline[ITEM_STRIDE*item+LOG_ISSUE];
      arc_issue = arc_issue || timeline[ITEM_STRIDE*item+ARC_ISSUE];
      arc_capture = arc_capture || timeline[ITEM_STRIDE*item+ARC_ISSUE+INTERPOLATOR_LATENCY];
      difference_capture = difference_capture || timeline[ITEM_STRIDE*item+LOG_ISSUE+INTERPOLATOR_LATENCY];
    end
  end

  always_ff @(posedge clk) begin
    if (timeline[TOTAL_LOG]) begin
      total_mantissa <= mantissa;
      total_exponent <= exponent;
    end
    if (timeline[TOTAL_LOG+INTERPOLATOR_LATENCY]) begin
      total_log <= function_result;
    end
    if (item_log_issue) begin
      weight <= mantissa;
      weight_shift <= WEIGHT_SHIFT + {1'b0, total_exponent} - {1'b0, exponent};
    end
    if (arc_issue) begin
      sector <= {full, upper};
    end
    if (arc_capture) begin
      arc_factor <= function_result[15:0];
    end
    if (difference_capture) begin
      difference <= log_difference[19:2];
    end
  end

  // ENTROPY AND ALPHA DIVISION
  // Both sums are divided by the mantissa of the total. A zero total leaves
  // both sums at zero, and the largest divisor then gives zero quotients.
  logic [15:0] mantissa_copy;
  logic [15:0] divisor;
  logic        divide_step;
  logic [12:0] entropy_quotient;
  logic [12:0] alpha_quotient;

  assign divide_step = |timeline[FINAL-1:DIVIDE_LOAD+1];

  always_ff @(posedge clk) begin
    if (timeline[MANTISSA_COPY]) begin
      mantissa_copy <= total_mantissa;
    end
    if (timeline[DIVIDE_LOAD]) begin
      divisor <= mantissa_copy == 16'd0 ? 16'hFFFF : mantissa_copy;
    end
  end

  param_divider #(
    .WIDTH (16)
  ) u_entropy_divider (
    .clk           (clk),
    .load          (timeline[DIVIDE_LOAD]),
    .step          (divide_step),
    .dividend_high (entropy_sum[21:6]),
    .dividend_low  ({entropy_sum[5:0], 7'd0}),
    .divisor       (divisor),
    .quotient      (entropy_quotient)
  );

  param_divider #(
    .WIDTH (16)
  ) u_alpha_divider (
    .clk           (clk),
    .load          (timeline[DIVIDE_LOAD]),
    .step          (divide_step),
    .dividend_high (alpha_sum[21:6]),
    .dividend_low  ({alpha_sum[5:0], 7'd0}),
    .divisor       (divisor),
    .quotient      (alpha_quotient)
  );

  // ANISOTROPY
  logic [23:0] lower_pair;
  logic [23:0] upper_pair;
  logic [23:0] smallest;
  logic [23:0] middle;
  logic [23:0] smallest_held;
  logic [23:0] middle_held;
  logic [24:0] pair_sum;
  logic [23:0] pair_difference;
  logic [24:0] pair_divisor;
  logic        side_step;
  logic [12:0] anisotropy_quotient;

  logic        lower_below;
  logic        upper_below;

  assign lower_pair = order[0] ? lambda[0] : lambda[1];
  assign upper_pair = order[0] ? lambda[1] : lambda[0];
  assign lower_below = order[0] ? order[1] : order[2];
  assign upper_below = order[0] ? order[2] : order[1];
  assign smallest = lower_below ? lower_pair : lambda[2];
  assign middle = lower_below ? (upper_below ? upper_pair : lambda[2]) : lower_pair;

  engine_adder #(
    .WIDTH (25),
    .FAST  (1)
  ) u_pair_adder (
    .a        ({1'b0, middle_held}),
    .b        ({1'b0, smallest_held}),
    .carry_in (1'b0),
    .sum      (pair_sum)
  );

  engine_adder #(
    .WIDTH (24),
    .FAST  (1)
  ) u_pair_subtractor (
    .a        (middle_held),
    .b        (~smallest_held),
    .carry_in (1'b1),
    .sum      (pair_difference)
  );

  assign side_step = |timeline[SIDE_WRITE-1:SIDE_LOAD+1];

  always_ff @(posedge clk) begin
    if (timeline[SORT]) begin
      middle_held <= middle;
      smallest_held <= smallest;
    end
    if (timeline[SIDE_LOAD]) begin
      pair_divisor <= middle_held == 24'd0 ? 25'h1FF_FFFF : pair_sum;
    end
  end

  param_divider #(
    .WIDTH (25)
  ) u_anisotropy_divider (
    .clk           (clk),
    .load          (timeline[SIDE_LOAD]),
    .step          (side_step),
    .dividend_high ({2'b00, pair_difference[23:1]}),
    .dividend_low  ({pair_difference[0], 12'd0}),
    .divisor       (pair_divisor),
    .quotient      (anisotropy_quotient)
  );

  // SPAN
  logic [19:0] span;
  logic        span_step;

  assign span_step = |timeline[SIDE_LOAD+SPAN_STEPS:SIDE_LOAD+1];

  param_span u_span (
    .clk   (clk),
    .load  (timeline[SIDE_LOAD]),
    .step  (span_step),
    .trace (trace),
    .span  (span)
  );

  // FLAGS
  logic [4:0] flags_held;  // {last, first, saturation, zero span, border}

  always_ff @(posedge clk) begin
    if (timeline[SIDE_LOAD]) begin
      flags_held <= {flags[3:1], trace == 24'd0, flags[0]};
    end
  end

  // CLASSIFICATION
  // A scene's first product takes the pending set when there is one, and
  // promote rises with that product so that config_regs makes the set active.
  // The set is copied one step ahead, so that the comparisons read local
  // registers. Neither set can change between the copy and the comparisons: no
  // scene copy is made while a first product is in flight, and the active set
  // only changes on a promotion, which comes with a word at least 15 cycles
  // away.
  logic [11:0] entropy;
  logic [11:0] alpha;
  logic        use_pending;
  logic [95:0] limits;
  logic [2:0]  zone;
  logic        anisotropic;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_pending <= 1'b0;
    end else begin
      use_pending <= timeline[FINAL-1] && param_first && pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (timeline[FINAL-1]) begin
      limits <= param_first && pending_valid ? pending_thresholds : thresholds;
    end
  end

  assign entropy = param_word[1] ? 12'd0 : entropy_quotient[12] ? 12'hFFF : entropy_quotient[11:0];
  assign alpha = param_word[1] ? 12'd0 : alpha_quotient[12] ? 12'hFFF : alpha_quotient[11:0];
  assign anisotropic = param_word[51:40] >= limits[95:84];

  always_comb begin
    if (entropy < limits[11:0]) begin
      if (alpha < limits[35:24]) begin
        zone = 3'd0;
      end else if (alpha < limits[47:36]) begin
        zone = 3'd1;
      end else begin
        zone = 3'd2;
      end
    end else if (entropy < limits[23:12]) begin
      if (alpha < limits[59:48]) begin
        zone = 3'd3;
      end else if (alpha < limits[71:60]) begin
        zone = 3'd4;
      end else begin
        zone = 3'd5;
      end
    end else if (alpha < limits[83:72]) begin
      zone = 3'd6;
    end else begin
      zone = 3'd7;
    end
  end

  // PRODUCT WORD
  // The word is filled in two steps within the 15 cycles before its strobe,
  // after the previous word has been taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_word <= 64'd0;
      param_first <= 1'b0;
      param_last <= 1'b0;
      param_valid <= 1'b0;
      promote <= 1'b0;
    end else begin
      if (timeline[SIDE_WRITE]) begin
        param_word[51:40] <= flags_held[1] ? 12'd0 : anisotropy_quotient[12] ? 12'hFFF : anisotropy_quotient[11:0];
        param_word[27:8] <= span;
        param_word[3:0] <= flags_held[3:0];
        param_first <= flags_held[3];
        param_last <= flags_held[4];
      end
      if (timeline[FINAL]) begin
        param_word[63:52] <= entropy;
        param_word[39:28] <= alpha;
        param_word[7:4] <= {anisotropic, zone};
      end
      param_valid <= timeline[FINAL];
      promote <= timeline[FINAL] && use_pending;
    end
  end

  assign active = |timeline || waiting || slot != FRAME_END || param_valid || promote;

  // CHECKS
  // Results come at least 15 cycles apart, so one waits for at most a frame.
  always_ff @(posedge clk) begin
    if (result_valid) begin
      assert (!waiting || start);
    end
  end

endmodule
