Surviving mutants
=================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic for each level. The top's current draw, at commit 298385a, catches 28 of 30 and 20 of 20 in control (``signoff run signoff/dcmp.toml --only mutants -j 2``, 1,397 s), and its survivors are 4 and 14. The slice's draw is the one of commit cf3376d, which caught 26 of 30 and 19 of 20 (``signoff run signoff/dcmp_slice.toml --only mutants``, 248 s). No file of the slice's RTL has changed since, so that draw stands, with survivors 0, 16, 22, 29 and 94. An earlier top draw also left 13, which is now 14 at the same place, and 31, which is no longer drawn.

The bench may not reach inside the design, and mutants are made from the RTL without its assertions, so neither a port test nor an RTL assertion can catch a mutant that changes nothing at the ports. We look for a port test first, where the interface note promises something that the mutant breaks. Otherwise we prove the mutant equivalent to the RTL, and where neither works the mutant stays a survivor with the reason below.

.. list-table::
   :header-rows: 1
   :widths: 10 26 22 42

   * - Mutant
     - Place
     - Change
     - Outcome
   * - slice 0
     - ``dcmp_symbol_expand``, lane 0, the ``in_flight`` sum
     - bit 2 of the first partial sum stuck at 0
     - Proven equivalent at the ports of ``dcmp_symbol_expand``
   * - slice 16
     - ``dcmp_rf_128x64``, write enable of the word buffer
     - stuck at 1
     - Proven equivalent at the boundary of the slice's word path
   * - slice 22
     - ``dcmp_huff_decode``, lane 2, ``code_in_beat`` for 10 bits left
     - one term removed
     - Open: moves pixels by a cycle, which the interface note leaves free
   * - slice 29
     - ``dcmp_huff_decode``, lane 2, ``count_cap == 8``
     - ``count_cap[1]`` stuck at 0
     - Proven equivalent at the ports of ``dcmp_huff_decode`` for a canonical code
   * - slice 94 (control)
     - ``dcmp_row_fifo``, lane 2, ``full``
     - stuck at 0
     - Open: needs a bound across the slice's three lanes, not proven
   * - top 4
     - ``dcmp_huff_decode``, slice 1 lane 1, ``beat_left < escape_shift``
     - ``beat_left[0]`` stuck at 0
     - Open: same kind as slice 22, and no run reaches it
   * - top 14
     - ``dcmp_slice_out``, slice 7 lane 0, ``credit >= 2``
     - compare against 3
     - Open: moves pixels in cycles where the interface note allows a lane to miss

None of the three proofs changes sign-off's count, which rests on its own proof, so all seven stay survivors there.

Proofs
------

Each mutant is written as a patch of the RTL in ``tests/cases/mutants``, from the place and change that sign-off recorded. A patch changes the module, so it acts in every instance, not only in the lane that was drawn. ``make prove-mutants`` runs ``scripts/prove_mutants.sh`` over ``tests/formal/mutants.list``. For each mutant it reads the RTL and a patched copy with ``read_slang --ignore-assertions``, flattens the enclosing module, joins the two copies with ``miter -equiv``, folds the clock gates' latches into clock enables (``formalff -declockgate``) and assumes every flop and memory word of the mutant equal to its twin in the original at the first step. SymbiYosys then proves the miter. Only PASS counts, and FAIL, UNKNOWN, TIMEOUT (1,200 s) or ERROR fail the target. The tools were Yosys 0.69+post, SBY v0.68 and Yices 2.7.0, and the whole target took 81 to 103 s in two runs.

.. list-table::
   :header-rows: 1
   :widths: 10 24 36 16 14

   * - Mutant
     - Miter of
     - Constraints, from the interface note
     - Engine
     - Result
   * - slice 0
     - ``dcmp_symbol_expand``
     - none
     - ``abc pdr``
     - PASS, 3 s
   * - slice 29
     - ``dcmp_huff_decode``
     - ``LIMIT[l] <= LIMIT[l+1]`` while ``decode_enable`` is high (Shaanxi-DCMP interface, sections Code and Slice registers)
     - ``abc pdr``
     - PASS, 11 to 15 s
   * - slice 16
     - input buffer, word buffer and refill, wired as in ``dcmp_slice``
     - ``scan_en`` low, since section Ports gives it only as the scan shift enable; ``in_lane`` below 3 (Slice ports); core reset before anything is judged (Resets)
     - ``smtbmc yices``, induction depth 3
     - PASS, 67 to 85 s

The slice 0 mutant needs no constraint. The sum adds three 1-bit terms, and the proof holds from any state the two copies share, reset or not.

The slice 29 mutant lets the compare also fire at ``count_cap == 10``, where it adds ``below[8]`` to the term ``below[10]``. The code is canonical, so LIMIT never falls with length, and the LIMIT registers are idle-only, so the table stands as loaded while the lane decodes. The constraint is applied only while ``decode_enable`` is high, because the mutant changes nothing otherwise. Without it the same miter ends in a counterexample at once, so the constraint is what the proof rests on.

The smallest module that encloses slice 16 is ``dcmp_slice``. Its word path (``dcmp_slice_in``, ``dcmp_rf_128x64`` and ``dcmp_refill``) meets the rest of the slice only at ``in_credit``, ``word_grant``, ``word_valid``, ``word_data``, ``word_room`` and ``word_level``, so ``tests/formal/slice_words.sv`` takes the lanes' signals as free inputs, which covers anything the lanes can do. The extra writes repeat the last address and data pair, and only the pair left from power-up can differ from the array, at a slot that is empty after reset. The proof needs invariants, each proven in the same run:

- every flop of the two copies is equal, except the read register and the word register;
- each lane's queue holds at most 32 words, and its reservation runs at most a beat ahead of its writes;
- a valid entry names lane 0, 1 or 2;
- a word in its queue or being read is equal in both arrays, unless it is written in that cycle;
- once its slot is in the queue, the last pair is in the original's array.

A free constant address stands for every address, and the claim at the outputs is checked for the word read from it. A value that the RTL leaves undefined, such as an index past the end of ``room``, is taken as 0 in both copies alike, since Yosys otherwise leaves it free in each.

``make prove-mutants-self-test`` proves two mutants that the bench catches, and each must end in a counterexample. Slice 1 of the same draw (``escape_shift_q == 13`` stuck at 0 in ``shift_select``) fails 3 of the 12 bench runs (spacing, holds, padding), and its miter, with the constraint of slice 29, fails in 3 s. ``slice_words_read`` holds bit 0 of the word buffer's read address at 0, fails all 12 bench runs, and fails the slice 16 proof at the read data claim in 41 to 42 s. The self-test took 44 to 46 s. Run as survivors, both make the script exit 1:

::

  FAIL   slice_1    proof FAIL         3 s  build/formal/slice_1/sby.log
  FAIL   slice_words_read proof FAIL        40 s  build/formal/slice_words_read/sby.log

A missing patch or constraints file ends as ERROR and fails the target too.

Survivors without a proof
-------------------------

Each patch was built into a scratch copy of the RTL and run through the 12 bench runs (``make bench THREADS=2``, 60 to 84 s each), and every survivor passed all 12. For slice 22, top 4 and top 14, a scratch copy of the bench printed the pixel and stream ports in every cycle, and we compared the traces with those of the unmutated RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Runs whose port trace differs
     - Difference
   * - slice 22
     - frames, framesync, holds, padding
     - three lanes deliver 4,096 to 12,288 pixels one cycle earlier, the same pixels
   * - top 4
     - none
     -
   * - top 14
     - backpressure
     - lane 2 of every slice delivers 84 pixels up to 8 cycles later from cycle 10,686, the same pixels

Slice 22 and top 4 take a code with exactly the bits left in its beat as crossing, so the lane rewinds to the next beat instead of skipping to it. Both reach that beat's first bit, so only the time between stripes moves. The interface note leaves that time free, so a port test could only fail on it by fixing a timing that the note does not state, and no equivalence proof exists, since the ports do differ. Top 4 needs an escape of odd ``escape_shift`` that ends exactly at a beat boundary past the stripe's end, which no bench run reaches.

Top 14 holds the lane back when it has two credits, sends nothing and gets none back, so its next pixel waits for a returning credit. The difference appeared only while ``pix_ready`` toggled at random and only in lane 2, whose row above is decoded alongside it by lane 1. The note promises one pixel a cycle only while ``pix_ready`` stays high, and lets such a lane miss cycles, so we found no promise that the mutant breaks. The credit loop closes through the top's gatherer, so the smallest enclosing module is ``dcmp``, and a miter of the top was not tried.

Slice 94 is equivalent only if lane 2's row FIFO never reaches its full mark of 253 words. Lane 1 leads lane 2 by at most one row and the pipeline, about 175 words, because lane 1's next row needs lane 0's, which needs lane 2's. That bound spans the three lanes of ``dcmp_slice`` and their SRAM models, and no proof of it was attempted. It stays argued, with the highest fill of 169 words seen in an earlier scratch run.

Not checked: the slice draw was not rerun for this record. The harness of slice 16 copies the word path's wiring from ``dcmp_slice`` by hand, so a change there must be made in it too.
