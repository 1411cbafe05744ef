  // CANONICAL CODE
  // Interface note, sections Code and Slice registers: LIMIT never falls with length, and it stands as
  // loaded while the lane decodes.
  always @* begin
    if (in_decode_enable) begin
      for (integer l = 1; l < 16; l = l + 1) begin
        assume (in_limit[17*(l-1) +: 17] <= in_limit[17*l +: 17]);
      end
    end
  end

  // CODE IN STAGE B
  reg       started = 1'b0;
  reg [7:0] left_q;
  reg [4:0] shift_q;

  always @(posedge in_clk) begin
    started <= 1'b1;
    left_q <= in_beat_left;
    shift_q <= \gold.escape_shift_q ;
  end

  reg [4:0] length;
  integer   l;

  always @* begin
    length = 5'd0;
    for (l = 1; l <= 16; l = l + 1)
      if (\gold.length_q [l])
        length = l;
  end

  // CLAIM
  // Every output but code_crossed is the same in both copies. The mutant flags a code as crossing only
  // where the original does not, so only for a code that ends at or before its beat's last bit.
  always @* begin
    assert (gold_code_valid == gate_code_valid);
    assert (gold_code_escape == gate_code_escape);
    assert (gold_code_error == gate_code_error);
    assert (gold_raw_dose == gate_raw_dose);
    assert (gold_sym_read == gate_sym_read);
    assert (gold_sym_index == gate_sym_index);
    assert (gold_shift_select == gate_shift_select);
    assert (gate_code_crossed || !gold_code_crossed);
    if (started && gold_code_valid && gold_code_crossed != gate_code_crossed)
      assert ((gold_code_escape ? shift_q : length) <= left_q);
  end
