  // CANONICAL CODE
  // Interface note, sections Code and Slice registers: the tables hold a canonical code, so LIMIT never
  // falls with length, and LIMIT is idle-only, so it stands as loaded while the lane decodes.
  always @* begin
    if (in_decode_enable) begin
      for (integer l = 1; l < 16; l = l + 1) begin
        assume (in_limit[17*(l-1) +: 17] <= in_limit[17*l +: 17]);
      end
    end
  end
