Surviving mutants
=================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic for each level, and both levels pass their bars (slice 26 of 30 and 19 of 20, top 27 of 30 and 20 of 20, ``signoff run signoff/dcmp_slice.toml --only mutants`` and ``signoff run signoff/dcmp.toml --only mutants`` at commit cf3376d, 248 s and 715 s). This record gives the reason for each survivor of those two runs. The top's draw was made before the stream port change of commit d42e6f8, and no survivor lay in the stream port's files. With that change and the bench of commit 52b18cb, the top's draw catches 28 of 30 and 20 of 20 in control (``signoff run signoff/dcmp.toml --only lock,design,bench,coverage,mutants``, 1,029 s at 3 jobs; coverage 99.5% of lines and 98.5% of branches). Its survivors are 4 and 14, the same two places as 4 and 13 below; 31 is no longer drawn.

The check's own proof replaces a mutant that changes no output from a start of zeros, and it stopped on each of these at its conflict limit or with a macro cut out. A test at the ports cannot catch any of them under the interface note, and an assertion cannot either: the bench may not reach inside the design (a bench-only ``bind`` file failed the design check with "bench/inside: 1 places where the bench reaches inside the design"), and mutants are made from the RTL without its assertions.

Each mutant was built into a scratch copy of the RTL, switched on in all eight slices and all 24 lanes at once, and run through all 12 bench runs. Every run passed with every mutant, and the pixel port's timing was unchanged except where noted.

.. list-table::
   :header-rows: 1
   :widths: 8 24 22 46

   * - Mutant
     - Place
     - Change
     - Why the ports cannot show it
   * - slice 0
     - ``dcmp_symbol_expand``, lane 0, the ``in_flight`` sum
     - bit 2 stuck at 0
     - Equivalent. The sum adds three 1-bit terms, so it never exceeds 3 and bit 2 is always 0.
   * - slice 16
     - ``dcmp_rf_128x64``, write enable into the word buffer's input registers
     - stuck at 1
     - Equivalent. The address and data registers load only on a write, so the extra writes repeat the last pair, which the array already holds. Every queue word is written before it is read, also after a core reset. The proof read it as not equivalent only because the macro is cut out and its pins count as outputs.
   * - slice 22
     - ``dcmp_huff_decode``, lane 2, ``code_in_beat`` for 10 bits left
     - one term removed
     - Timing only. A code dropped past the stripe's end with exactly 10 bits left in the beat is taken as crossing, so the lane replays the next beat instead of skipping to it. Both start from that beat's first bit. In the scratch runs 27 stripe ends replayed instead of skipping, the pixels were identical, and the last pixel of a few lanes came one cycle earlier, which the interface note leaves free.
   * - slice 29
     - ``dcmp_huff_decode``, lane 2, ``count_cap == 8``
     - ``count_cap[1]`` stuck at 0
     - Equivalent for every canonical table. The compare then also fires at ``count_cap == 10``, which differs only where the limit for 8 bits exceeds the limit for 10. Limits never fall with length in a canonical code, and the length decode relies on that too.
   * - slice 94 (control)
     - ``dcmp_row_fifo``, lane 2, ``full``
     - stuck at 0
     - Equivalent in every reachable state. In the lane ring a writer leads its reader by at most one row and the pipeline, about 175 of 256 words, so ``full`` never rises. The highest fill in the 12 runs was 169 words.
   * - top 4
     - ``dcmp_huff_decode``, slice 1 lane 1, ``beat_left < escape_shift``
     - ``beat_left[0]`` stuck at 0
     - Timing only, like slice 22, on the escape path: an escape with exactly ``escape_shift`` bits left is taken as crossing, and replay and skip reach the same bit. No case reaches it.
   * - top 13
     - ``dcmp_slice_out``, slice 7 lane 0, ``credit >= 2``
     - compare against 3
     - Timing only. The lane holds back with two credits left, which uses the pixel FIFO's two spare entries. The six entries still cover the six-cycle loop, so one pixel a cycle holds, and the pixel port's timing was identical in all 12 runs.
   * - top 31
     - ``dcmp_slice_in``, slice 4, ``capture[1]``
     - ``~entry_valid[1]`` removed
     - Equivalent under the slice port's credit rule. The distributor holds two credits for each slice and gets one back only after an entry is emptied, so no beat arrives while both entries are full.

The arguments are by reasoning and by the scratch runs above. None is a machine proof, so the eight stay survivors in sign-off's count.
