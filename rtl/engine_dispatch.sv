// Window queue, engine start schedule and in-order result collection.
module engine_dispatch #(
  parameter int ENGINES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    window_valid,
  input  logic [197:0]            window_sums,
  input  logic [3:0]              window_flags,
  input  logic                    freeze,
  input  logic                    freeze_next,
  output logic                    credit_return,
  output logic [6:0]              frame,
  output logic [ENGINES-1:0]      start,
  output logic                    start_context,
  output logic [206:0]            start_terms,
  output logic [27:0]             start_tag,
  input  logic [ENGINES-1:0]      done,
  input  logic [75*ENGINES-1:0]   done_lambda,
  input  logic [108*ENGINES-1:0]  done_v,
  input  logic [28*ENGINES-1:0]   done_tag,
  output logic                    result_valid,
  output logic [74:0]             result_lambda,
  output logic [107:0]            result_v,
  output logic [27:0]             result_tag,
  output logic [ENGINES-1:0]      engine_enable_next,
  input  logic [ENGINES-1:0]      engine_active
);

  // WINDOW QUEUE
  // Eight windows are held as a ring of seven behind the head entry, whose
  // registers drive the engines' start inputs directly. Ring pointers are
  // one-hot to keep the wide read and write selects shallow.
  logic [201:0] ring [7];  // {flags, sums}
  logic [6:0]   ring_write;
  logic [6:0]   ring_read;
  logic [2:0]   ring_count;
  logic         ring_empty;
  logic         head_valid;
  logic         pop;
  logic         head_free;
  logic         head_from_ring;
  logic         head_from_input;
  logic         ring_push;
  logic [2:0]   ring_count_next;
  logic [201:0] head;
  logic [ENGINES-1:0] start_due;

  assign pop = |start && !freeze;
  assign ring_empty = ring_count == 3'd0;
  assign head_free = !head_valid || pop;
  assign head_from_ring = head_free && !ring_empty;
  assign head_from_input = head_free && ring_empty && window_valid;
  assign ring_push = window_valid && !head_from_input;

  // NORMALIZATION SHIFT
  // The shift of every window is formed from its sums as it arrives and queued beside it (see START NORMALIZATION),
  // so that the cycle after the head loads has only the shift itself to do.
  localparam int TERM_BITS = 23;

  function automatic logic [4:0] shift_of(input logic [197:0] sums);
    logic [TERM_BITS-1:0] significant;
    logic [TERM_BITS-1:0] doubled;
    significant = '0;
    for (int t = 0; t < 9; t++) begin
      if (t < 3) begin
        significant |= {1'b0, sums[22*t +: 22]};
      end else begin
        doubled = {sums[22*t +: 22], 1'b0};
        significant |= {doubled[TERM_BITS-2:0] ^ {(TERM_BITS-1){doubled[TERM_BITS-1]}}, 1'b0};
      end
    end
    shift_of = 5'(TERM_BITS - 1);
    for (int b = 0; b < TERM_BITS; b++) begin
      if (significant[b]) begin
        shift_of = 5'(TERM_BITS - 1 - b);
      end
    end
  endfunction

  logic [4:0] input_shift;
  logic [4:0] ring_shift [7];

  assign input_shift = shift_of(window_sums);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 7; slot++) begin
      if (ring_push && ring_write[slot]) begin
        ring[slot] <= {window_flags, window_sums};
        ring_shift[slot] <= input_shift;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= 7'd1;
      ring_read <= 7'd1;
      ring_count <= 3'd0;
      head_valid <= 1'b0;
    end else begin
      head_valid <= !head_free || !ring_empty || window_valid;
      if (ring_push) begin
        ring_write <= {ring_write[5:0], ring_write[6]};
      end
      if (head_from_ring) begin
        ring_read <= {ring_read[5:0], ring_read[6]};
      end
      ring_count <= ring_count_next;
    end
  end

  assign ring_count_next = ring_count + 3'(ring_push && !head_from_ring) - 3'(head_from_ring && !ring_push);

  // HEAD ENTRY
  // Each slice of the head entry decides its own load from copies of the queue state, so that no select drives more
  // than one slice. Synthesis would merge identical copies, hence the keep.
  localparam int SLICES = 7;
  localparam int SLICE_BITS = 29;

  logic [SLICES-1:0]      start_copy;           // some start is raised
  logic [SLICES-1:0]      head_valid_copy;
  logic [SLICES-1:0]      ring_empty_copy;
  logic [SLICES-1:0][6:0] ring_read_copy;
  logic [SLICES*SLICE_BITS-1:0] entry_in;
  logic [SLICES*SLICE_BITS-1:0] entry_head;

  assign entry_in = (SLICES*SLICE_BITS)'({window_flags, window_sums});

  for (genvar slice = 0; slice < SLICES; slice++) begin : head_slice
    localparam int LOW = SLICE_BITS * slice;
    logic                  slice_free;
    logic                  slice_from_ring;
    logic                  slice_from_input;
    logic [SLICE_BITS-1:0] slice_ring;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_copy[slice] <= 1'b0;
        head_valid_copy[slice] <= 1'b0;
        ring_empty_copy[slice] <= 1'b1;
        ring_read_copy[slice] <= 7'd1;
      end else begin
        if (!freeze) begin
          start_copy[slice] <= head_valid && |start_due;
        end
        head_valid_copy[slice] <= !head_free || !ring_empty || window_valid;
        ring_empty_copy[slice] <= ring_count_next == 3'd0;
        if (head_from_ring) begin
          ring_read_copy[slice] <= {ring_read[5:0], ring_read[6]};
        end
      end
    end

    assign slice_free = !head_valid_copy[slice] || (start_copy[slice] && !freeze);
    assign slice_from_ring = slice_free && !ring_empty_copy[slice];
    assign slice_from_input = slice_free && ring_empty_copy[slice] && window_valid;

    always_comb begin
      slice_ring = '0;
      for (int entry = 0; entry < 7; entry++) begin
        slice_ring = slice_ring | ({SLICE_BITS{ring_read_copy[slice][entry]}} & SLICE_BITS'(ring[entry] >> LOW));
      end
    end

    always_ff @(posedge clk) begin
      if (slice_from_ring) begin
        entry_head[LOW +: SLICE_BITS] <= slice_ring;
      end else if (slice_from_input) begin
        entry_head[LOW +: SLICE_BITS] <= entry_in[LOW +: SLICE_BITS];
      end
    end
  end

  assign head = entry_head[201:0];

  // The head's shift loads with the head, in one copy for each term, so that no copy selects more than one term's
  // shifter. Synthesis would merge identical copies, hence the keep.
  logic [8:0][4:0] head_shift;
  logic [4:0]      queued_shift;

  always_comb begin
    queued_shift = '0;
    for (int entry = 0; entry < 7; entry++) begin
      queued_shift = queued_shift | ({5{ring_read[entry]}} & ring_shift[entry]);
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (head_from_ring) begin
      head_shift <= {9{queued_shift}};
    end else if (head_from_input) begin
      head_shift <= {9{input_shift}};
    end
  end

  // The trace is summed from the head registers a cycle after they load, so
  // a new head is first offered to a start in the following cycle.
  logic [23:0] trace;

  always_ff @(posedge clk) begin
    trace <= 24'(head[21:0]) + 24'(head[43:22]) + 24'(head[65:44]);
  end

  assign start_tag = {trace, head[201:198]};

  // START NORMALIZATION
  // Every term moves left by the same n + 1, the most that keeps the largest inside its format. The off-diagonal
  // sums are doubled first, since they arrive at half the diagonal scale. The shift was formed when the window arrived
  // and loads with the head; like the trace, the terms are formed from the head registers and are ready when the head
  // is first offered to a start.
  logic [TERM_BITS-1:0] entry_term [9];
  logic [206:0]         normalized;

  always_comb begin
    for (int t = 0; t < 9; t++) begin
      entry_term[t] = (t < 3) ? {1'b0, head[22*t +: 22]} : {head[22*t +: 22], 1'b0};
      normalized[TERM_BITS*t +: TERM_BITS] = entry_term[t] << head_shift[t];
    end
  end

  logic [2:0][TERM_BITS-1:0] diagonal_terms;
  logic [5:0][TERM_BITS-1:1] off_diagonal_terms;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 3; t++) begin
      diagonal_terms[t] <= normalized[TERM_BITS*t +: TERM_BITS];
    end
    for (int t = 0; t < 6; t++) begin
      off_diagonal_terms[t] <= normalized[TERM_BITS*(t+3)+1 +: TERM_BITS-1];
    end
  end

  // A doubled sum is even, so the low bit of an off-diagonal term is a constant zero.
  for (genvar t = 0; t < 9; t++) begin : start_term
    if (t < 3) begin : diagonal
      assign start_terms[TERM_BITS*t +: TERM_BITS] = diagonal_terms[t];
    end else begin : off_diagonal
      assign start_terms[TERM_BITS*t +: TERM_BITS] = {off_diagonal_terms[t-3], 1'b0};
    end
  end

  // START SCHEDULE
  logic [6:0]         next_frame;

  assign next_frame = (frame == 7'd125) ? 7'd0 : frame + 7'd1;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_start
    localparam logic [6:0] CONTEXT_A = 7'((63 * engine) / ENGINES);
    assign start_due[engine] = next_frame == CONTEXT_A || next_frame == CONTEXT_A + 7'd63;
  end

  // Frame and starts move only while the back end runs, so they stay in step
  // with the engines' stopped clocks through a freeze.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      frame <= 7'd0;
      start <= '0;
      start_context <= 1'b0;
    end else begin
      credit_return <= pop;
      if (!freeze) begin
        frame <= next_frame;
        start <= head_valid ? start_due : '0;
        start_context <= next_frame >= 7'd63;
      end
    end
  end

  // CLOCK GATE ENABLES
  // Each enable is registered beside its gate, so it is formed a cycle ahead. It
  // adds the start due in the next cycle to those of this cycle, and is masked by
  // the next freeze, so the gate is shut in exactly the frozen cycles.
  logic [ENGINES-1:0] start_next;

  assign start_next = {ENGINES{head_valid && !freeze}} & start_due;
  assign engine_enable_next = (start | start_next | engine_active) & {ENGINES{!freeze_next}};

  // RESULT COLLECTION
  // Results arrive in start order and never two at once. Collection is
  // combinational so that a result held by a freeze stays with the stopped
  // parameter unit clock instead of being counted twice.
  always_comb begin
    result_lambda = '0;
    result_v = '0;
    result_tag = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      result_lambda = result_lambda | ({75{done[engine]}} & done_lambda[75*engine +: 75]);
      result_v = result_v | ({108{done[engine]}} & done_v[108*engine +: 108]);
      result_tag = result_tag | ({28{done[engine]}} & done_tag[28*engine +: 28]);
    end
  end

  assign result_valid = |done;

  // CHECKS
  always_ff @(posedge clk) begin
    assert (!(ring_push && ring_count == 3'd7 && !head_from_ring));
    assert (!(pop && |start_due));
    assert ((done & (done - 1'b1)) == 0);
  end

endmodule
