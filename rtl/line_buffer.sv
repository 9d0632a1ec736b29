// Six stored lines of coherency terms in single-port SRAM, read back as the seven window rows.
module line_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          coh_valid,
  input  logic [143:0]  coh_terms,
  input  logic [22:0]   coh_tag,
  output logic          lb_valid,
  output logic [1007:0] lb_rows,
  output logic [22:0]   lb_tag,
  output logic          active
);

  // SLOT
  // Line slot s holds line g - i with i = (write_slot - s) mod 6, and i = 6 for the slot being overwritten. The row
  // mask is rotated into that slot order, so that the captured word is masked in place and no row is reordered.
  logic [143:0] terms;
  logic [22:0]  tag;
  logic [5:0]   write_select;
  logic [5:0]   slot_mask;
  logic [22:0]  slot_tag;

  assign write_select = 6'b000001 << coh_tag[11:9];

  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      int age;
      age = (6 + int'(coh_tag[11:9]) - slot) % 6;
      slot_mask[slot] = coh_tag[13 + (age == 0 ? 6 : age)];
    end
  end

  assign slot_tag = {coh_tag[22:20], slot_mask, coh_tag[13:0]};

  always_ff @(posedge clk) begin
    if (coh_valid) begin
      terms <= coh_terms;
      tag <= slot_tag;
    end
  end

  // Each term has its own copies of the write select and the masks, so that no select drives more than 16 bits.
  // Synthesis would merge identical copies, hence the keep.
  logic [8:0][5:0] write_copy;
  logic [8:0][5:0] window_copy;
  logic [8:0]      current_copy;

  for (genvar term = 0; term < 9; term++) begin : term_select
    (* keep *) always_ff @(posedge clk) begin
      if (coh_valid) begin
        write_copy[term] <= write_select;
        window_copy[term] <= slot_mask;
        current_copy[term] <= coh_tag[13];
      end
    end
  end

  // ACCESS SEQUENCE
  // The masked write goes out on the capture edge. With the read enable low the macros hold their outputs, so the
  // capture still sees the read data.
  logic read_cycle;
  logic idle_cycle;
  logic capture_cycle;
  logic sram_enable;
  logic sram_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cycle <= 1'b0;
      idle_cycle <= 1'b0;
      capture_cycle <= 1'b0;
      lb_valid <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      read_cycle <= coh_valid;
      idle_cycle <= read_cycle;
      capture_cycle <= idle_cycle;
      lb_valid <= capture_cycle;
      sram_enable <= coh_valid | (idle_cycle & tag[12]);
      sram_write <= idle_cycle & tag[12];
    end
  end

  assign active = read_cycle | idle_cycle | capture_cycle | lb_valid;

  // WORD LAYOUT
  logic [863:0] write_word;
  logic [863:0] mask_word;
  logic [863:0] read_word;

  for (genvar field = 0; field < 54; field++) begin : gen_field
    assign write_word[16*field +: 16] = terms[16*(field/6) +: 16];
    assign mask_word[16*field +: 16] = {16{write_copy[field/6][field%6]}};
  end

  // MACROS
  sram_512x64 u_sram_0 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (read_cycle),
    .address    (tag[8:0]),
    .write_data (write_word[63:0]),
    .bit_mask   (mask_word[63:0]),
    .read_data  (read_word[63:0])
  );

  sram_512x64 u_sram_1 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (read_cycle),
    .address    (tag[8:0]),
    .write_data (write_word[127:64]),
    .bit_mask   (mask_word[127:64]),
    .read_data  (read_word[127:64])
  );

  sram_512x64 u_sram_2 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (read_cycle),
    .address    (tag[8:0]),
    .write_data (write_word[191:128]),
    .bit_mask   (mask_word[191:128]),
    .read_data  (read_word[191:128])
  );

  sram_512x64 u_sram_3 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (read_cycle),
    .address    (tag[8:0]),
    .write_data (write_word[255:192]),
    .bit_mask   (mask_word[255:192]),
    .read_data  (read_word[255:192])
  );

  sram_512x64 u_sram_4 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (read_cycle),
    .address    (tag[8:0]),
    .write_data (write_word[319:256]),
    .bit_mask   (mask_word[319:256]),
    .read_data  (read_word[319:256])
  );

  sram_512x64 u_sram_5 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (read_cycle),
    .address    (tag[8:0]),
    .write_data (write_word[383:320]),
    .bit_mask   (mask_word[383:320]),
    .read_data  (read_word[383:320])
  );

  sram_512x64 u_sram_6 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (read_cycle),
    .address    (tag[8:0]),
    .write_data (write_word[447:384]),
    .bit_mask   (mask_word[447:384]),
    .read_data  (read_word[447:384])
  );

  sram_512x64 u_sram_7 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (read_cycle),
    .address    (tag[8:0]),
    .write_data (write_word[511:448]),
    .bit_mask   (mask_word[511:448]),
    .read_data  (read_word[511:448])
  );

  sram_512x64 u_sram_8 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (read_cycle),
    .address    (tag[8:0]),
    .write_data (write_word[575:512]),
    .bit_mask   (mask_word[575:512]),
    .read_data  (read_word[575:512])
  );

  sram_512x64 u_sram_9 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (read_cycle),
    .address    (tag[8:0]),
    .write_data (write_word[639:576]),
    .bit_mask   (mask_word[639:576]),
    .read_data  (read_word[639:576])
  );

  sram_512x64 u_sram_10 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (read_cycle),
    .address    (tag[8:0]),
    .write_data (write_word[703:640]),
    .bit_mask   (mask_word[703:640]),
    .read_data  (read_word[703:640])
  );

  sram_512x64 u_sram_11 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (read_cycle),
    .address    (tag[8:0]),
    .write_data (write_word[767:704]),
    .bit_mask   (mask_word[767:704]),
    .read_data  (read_word[767:704])
  );

  sram_512x64 u_sram_12 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (read_cycle),
    .address    (tag[8:0]),
    .write_data (write_word[831:768]),
    .bit_mask   (mask_word[831:768]),
    .read_data  (read_word[831:768])
  );

  sram_512x32 u_sram_13 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (read_cycle),
    .address    (tag[8:0]),
    .write_data (write_word[863:832]),
    .bit_mask   (mask_word[863:832]),
    .read_data  (read_word[863:832])
  );

  // CAPTURE
  // The read access takes most of a cycle, so the macros are read, left idle for one cycle and captured on the
  // second edge. These registers are the endpoints of the two-cycle path from the macro clocks. Fields of lines
  // outside the window row's scene are cleared on the way in, and the current line is masked alike, so the boxcar
  // only adds.
  logic [863:0] window_mask;
  logic [863:0] stored_fields;
  logic [143:0] current_mask;
  logic [143:0] current_terms;

  for (genvar field = 0; field < 54; field++) begin : gen_window_mask
    assign window_mask[16*field +: 16] = {16{window_copy[field/6][field%6]}};
  end

  for (genvar term = 0; term < 9; term++) begin : gen_current_mask
    assign current_mask[16*term +: 16] = {16{current_copy[term]}};
  end

  always_ff @(posedge clk) begin
    if (capture_cycle) begin
      stored_fields <= read_word & window_mask;
      current_terms <= terms & current_mask;
    end
  end

  assign lb_rows = {stored_fields, current_terms};
  assign lb_tag = tag;

  // CAPTURE TIMING CHECK
  logic [1:0] read_history;
  logic       access_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_history <= 2'b00;
      access_history <= 1'b0;
    end else begin
      read_history <= {read_history[0], sram_enable & read_cycle};
      access_history <= sram_enable;
      if (capture_cycle) begin
        assert (read_history[1] && !access_history)
          else $error("line_buffer: capture is not two cycles after a read with the macros idle between");
      end
    end
  end

endmodule
