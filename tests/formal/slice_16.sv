  // INTERFACE
  // Ports: scan_en is given only as the scan shift enable, so it is low here. Slice ports: a beat names
  // one of the three lanes. Resets: the core reset acts before anything is judged.
  always @* assume (!in_scan_en);
  always @* if (in_in_valid) assume (in_in_lane < 3'd3);

  reg started = 1'b0;

  always @(posedge in_clk) if (in_rst) started <= 1'b1;
  always @* if (!started) assume (in_rst);

  // QUEUES OF THE ORIGINAL
  wire [17:0] write_ptrs = {\gold.u_slice_in.gen_queue[2].ptr , \gold.u_slice_in.gen_queue[1].ptr ,
                            \gold.u_slice_in.gen_queue[0].ptr };
  wire [17:0] read_ptrs = {\gold.u_refill.gen_lane[2].ptr , \gold.u_refill.gen_lane[1].ptr ,
                           \gold.u_refill.gen_lane[0].ptr };
  wire [11:0] reserved = {\gold.u_slice_in.gen_queue[2].reserved , \gold.u_slice_in.gen_queue[1].reserved ,
                          \gold.u_slice_in.gen_queue[0].reserved };
  wire        write_pending = \gold.u_slice_in.buffer_write ;
  wire [6:0]  write_addr = \gold.u_slice_in.buffer_addr ;
  wire [63:0] write_data = \gold.u_slice_in.buffer_data ;
  wire        read_pending = |\gold.u_refill.word_grant ;
  wire [6:0]  read_addr = \gold.u_refill.buffer_addr ;

  // A beat is written from its start, one word a cycle, and its four slots are reserved at the start.
  wire       writing = \gold.u_slice_in.word_count != 2'd0;
  wire [1:0] writing_lane = \gold.u_slice_in.current ? \gold.u_slice_in.gen_entry[1].lane :
                                                        \gold.u_slice_in.gen_entry[0].lane ;

  // A word is live from the edge its slot enters the queue until the refill takes it.
  function live(input [6:0] address, input [17:0] write_ptr, input [17:0] read_ptr);
    reg [5:0] head;
    reg [5:0] tail;
    begin
      tail = write_ptr >> (6 * address[6:5]);
      head = read_ptr >> (6 * address[6:5]);
      live = address[6:5] != 2'd3 && {1'b0, address[4:0] - head[4:0]} < 6'(tail - head);
    end
  endfunction

  // PROBE ADDRESS
  // One free constant address stands for every address, so each claim below holds for all of them.
  (* anyconst *) reg [6:0] probe;

  wire probe_read = read_pending && read_addr == probe;
  wire probe_write = write_pending && write_addr == probe;

  // SOURCE OF THE READ DATA
  reg [6:0] read_source;
  reg       read_known = 1'b0;
  reg [6:0] word_source;
  reg       word_known = 1'b0;

  always @(posedge in_clk) begin
    if (read_pending) begin
      read_source <= read_addr;
      read_known <= 1'b1;
    end
    if (|\gold.u_refill.loaded ) begin
      word_source <= read_source;
      word_known <= read_known;
    end
  end

  // INVARIANTS
  integer lane;

  always @* begin
    if (started) begin
      for (lane = 0; lane < 3; lane = lane + 1) begin
        assert (6'((write_ptrs >> (6 * lane)) - (read_ptrs >> (6 * lane))) <= 6'd32);
        assert (6'({reserved[4*lane +: 4], 2'b00} - (read_ptrs >> (6 * lane))) <= 6'd32);
        assert (6'({reserved[4*lane +: 4], 2'b00} - (write_ptrs >> (6 * lane))) ==
                (writing && writing_lane == lane ? 6'd4 - 6'(\gold.u_slice_in.word_count ) : 6'd0));
      end
      if (writing)
        assert (\gold.u_slice_in.entry_valid [\gold.u_slice_in.current ]);
      if (!write_pending && live(write_addr, write_ptrs, read_ptrs))
        assert (\gold.u_word_buffer.u_macro.mem [write_addr] == write_data);
      if (probe_read)
        assert (!probe_write);
      if (\gold.u_slice_in.entry_valid [0])
        assert (\gold.u_slice_in.gen_entry[0].lane != 2'd3);
      if (\gold.u_slice_in.entry_valid [1])
        assert (\gold.u_slice_in.gen_entry[1].lane != 2'd3);
    end
    if ((live(probe, write_ptrs, read_ptrs) || probe_read) && !probe_write)
      assert (\gold.u_word_buffer.u_macro.mem [probe] == \gate.u_word_buffer.u_macro.mem [probe]);
    if (!read_known || read_source == probe)
      assert (\gold.u_word_buffer.u_macro.rdata_out == \gate.u_word_buffer.u_macro.rdata_out );
  end

  // EQUIVALENCE
  // Each word at the outputs is judged against the probe that it was read from.
  always @* begin
    if (!word_known || word_source == probe)
      assert (!trigger);
  end
