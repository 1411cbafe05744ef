Surviving mutants
=================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic for each level. The top's current draw, at commit 298385a, catches 28 of 30 and 20 of 20 in control (``signoff run signoff/dcmp.toml --only mutants -j 2``, 1,397 s), and its survivors are 4 and 14. The slice's draw is the one of commit cf3376d, which caught 26 of 30 and 19 of 20 (``signoff run signoff/dcmp_slice.toml --only mutants``, 248 s). No file of the slice's RTL has changed since, so that draw stands, with survivors 0, 16, 22, 29 and 94. An earlier top draw also left 13, which is now 14 at the same place, and 31, which is no longer drawn.

The bench may not reach inside the design, and mutants are made from the RTL without its assertions, so neither a port test nor an RTL assertion can catch a mutant that changes nothing at the ports. We look for a port test first, where the interface note promises something that the mutant breaks. Otherwise we prove the mutant equivalent to the RTL, or prove what it changes and check the rest inside the RTL in every bench run. Those checks are bound into the RTL from ``tb/dcmp_rtl_checks.sv`` and built into a second bench (``make bench-checks``), since the sign-off tool also runs its bench on netlists, which have no such hierarchy.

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
     - Proven to change only the crossing flag of a code that ends in its beat. The rewind that this causes resumes on the same bits as the skip, checked at 27 stripe ends of 10 bench runs. Moves pixels by a cycle, which the interface note leaves free
   * - slice 29
     - ``dcmp_huff_decode``, lane 2, ``count_cap == 8``
     - ``count_cap[1]`` stuck at 0
     - Proven equivalent at the ports of ``dcmp_huff_decode`` for a canonical code
   * - slice 94 (control)
     - ``dcmp_row_fifo``, lane 2, ``full``
     - stuck at 0
     - Not reached: no row FIFO rises above 169 of its 253 words in any bench run, checked in every run. Not proven for all inputs
   * - top 4
     - ``dcmp_huff_decode``, slice 1 lane 1, ``beat_left < escape_shift``
     - ``beat_left[0]`` stuck at 0
     - Proven as slice 22. The padding run drops 3 escapes that it flags, but a code of the next beat follows each, so the RTL rewinds there too and no run reaches a stripe end where it acts
   * - top 14
     - ``dcmp_slice_out``, slice 7 lane 0, ``credit >= 2``
     - compare against 3
     - Open: acts only up to 3 cycles after a cycle with ``pix_ready`` low, checked in every bench run, where the interface note lets a lane miss

None of the proofs or checks changes sign-off's count, which rests on its own proof, so all seven stay survivors there.

Proofs
------

Each mutant is written as a patch of the RTL in ``tests/cases/mutants``, from the place and change that sign-off recorded. A patch changes the module, so it acts in every instance, not only in the lane that was drawn. ``make prove-mutants`` runs ``scripts/prove_mutants.sh`` over ``tests/formal/mutants.list``. For each mutant it reads the RTL and a patched copy with ``read_slang --ignore-assertions``, flattens the enclosing module, joins the two copies with ``miter -equiv``, folds the clock gates' latches into clock enables (``formalff -declockgate``) and assumes every flop and memory word of the mutant equal to its twin in the original at the first step. SymbiYosys then proves the miter. Only PASS counts, and FAIL, UNKNOWN, TIMEOUT (1,200 s) or ERROR fail the target. The tools were Yosys 0.69+post, SBY v0.68 and Yices 2.7.0. With the bench checks below, which the target runs after the proofs, the whole target took 191 s, 119 s of it in the proofs, on commit fc29fa0 with the build machine loaded by other jobs.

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
     - PASS, 63 to 85 s
   * - slice 22
     - ``dcmp_huff_decode``
     - as slice 29
     - ``abc pdr``
     - PASS, 22 to 25 s
   * - top 4
     - ``dcmp_huff_decode``
     - as slice 29
     - ``abc pdr``
     - PASS, 22 to 23 s

The slice 0 mutant needs no constraint. The sum adds three 1-bit terms, and the proof holds from any state the two copies share, reset or not.

The slice 29 mutant lets the compare also fire at ``count_cap == 10``, where it adds ``below[8]`` to the term ``below[10]``. The code is canonical, so LIMIT never falls with length, and the LIMIT registers are idle-only, so the table stands as loaded while the lane decodes. The constraint is applied only while ``decode_enable`` is high, because the mutant changes nothing otherwise. Without it the same miter ends in a counterexample at once, so the constraint is what the proof rests on.

The smallest module that encloses slice 16 is ``dcmp_slice``. Its word path (``dcmp_slice_in``, ``dcmp_rf_128x64`` and ``dcmp_refill``) meets the rest of the slice only at ``in_credit``, ``word_grant``, ``word_valid``, ``word_data``, ``word_room`` and ``word_level``, so ``tests/formal/slice_words.sv`` takes the lanes' signals as free inputs, which covers anything the lanes can do. The extra writes repeat the last address and data pair, and only the pair left from power-up can differ from the array, at a slot that is empty after reset. The proof needs invariants, each proven in the same run:

- every flop of the two copies is equal, except the read register and the word register;
- each lane's queue holds at most 32 words, and its reservation runs at most a beat ahead of its writes;
- a valid entry names lane 0, 1 or 2;
- a word in its queue or being read is equal in both arrays, unless it is written in that cycle;
- once its slot is in the queue, the last pair is in the original's array.

A free constant address stands for every address, and the claim at the outputs is checked for the word read from it. A value that the RTL leaves undefined, such as an index past the end of ``room``, is taken as 0 in both copies alike, since Yosys otherwise leaves it free in each.

The miters of slice 22 and top 4 do not claim equivalence, since ``code_crossed`` differs. ``tests/formal/crossing_flag.sv`` claims instead that every other output of ``dcmp_huff_decode`` is equal in every cycle, that the mutant never clears a flag that the original sets, and that where the two differ on a valid code, the code (or the escape with its dose) ends at or before its beat's last bit, judged against ``beat_left`` of the cycle that took it. Both mutants meet the claim under the canonical-code constraint of slice 29.

``make prove-mutants-self-test`` proves three faults that the bench catches, and each must end in a counterexample. Slice 1 of the same draw (``escape_shift_q == 13`` stuck at 0 in ``shift_select``) fails 3 of the 12 bench runs (spacing, holds, padding), and its miter, with the constraint of slice 29, fails in 3 s. ``slice_words_read`` holds bit 0 of the word buffer's read address at 0, fails all 12 bench runs, and fails the slice 16 proof at the read data claim in 31 to 42 s. ``crossing_at_boundary`` takes a code that starts on a beat boundary as one in its beat, fails the spacing and padding runs with wrong doses, and fails the crossing claim in 3 s. The bench checks' own self-test follows. The self-test took 144 s on commit fc29fa0, 101 s of it in the bench checks, before the bench checks gained their fourth planted fault. Run as survivors, the first two make the script exit 1:

::

  FAIL   slice_1    proof FAIL         3 s  build/formal/slice_1/sby.log
  FAIL   slice_words_read proof FAIL        40 s  build/formal/slice_words_read/sby.log

A missing patch or constraints file ends as ERROR and fails the target too.

Checks inside the RTL
---------------------

``tb/dcmp_rtl_checks.sv`` is bound into every ``dcmp_lane`` and ``dcmp_slice_out`` of the RTL, and ``scripts/bench_checks.sh`` builds it with the bench and runs the 12 bench runs. A run passes when the bench passes, every check prints its totals, and no check fails. The checks are:

- row FIFO: the FIFO's words in the SRAM plus the one being written stay below the full mark of 253 (``ROW_FIFO_WORDS - 3``), in every lane of every slice, with the highest fill of each lane index reported;
- crossing flags: each code that the decoder takes gets the crossing flag of the RTL and those that slice 22 and top 4 would give it, in a queue that follows the expander, and the RTL's flag must equal the expander's when the code leaves;
- stripe end: where the lane skips its padding and every word taken since the beat boundary is whole in the aligner's register, those words must equal the replay words. Where a mutant would rewind instead, the words must be whole;
- credits: a lane at 2 credits with none returning in that cycle, where top 14 withholds the next pixel, may come only within 6 cycles (the credit loop) of a cycle with ``pix_ready`` low.

``make bench-checks-self-test`` fails each check once: the spacing run with the full mark set to 100 words, the backpressure run with the credit window set to 2 cycles, the spacing run on a copy of the RTL whose replay slots take the word after theirs (``lane_replay_late.patch``), and the spacing run on ``crossing_at_boundary.patch``, whose flags differ from those the check computes. It took 161 s alone, on the commit that adds the last of these. The branch that fails a mutant's rewind without whole words, and the checks that a popped code was ever taken and that the dropped flags match, were not seen to fail. The figures below are from ``make prove-mutants`` on commit fc29fa0, and the bench checks took 71 s of it.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 22 18

   * - Run
     - Row FIFO peak, lanes 0, 1, 2 (words)
     - Stripe ends rewound, skipped
     - Skips where slice 22 would rewind
     - 2 credits, none returned (lane-cycles, latest after ``pix_ready`` low)
   * - workload
     - 165, 1, 1
     - 0, 24
     - 0
     - 0
   * - backpressure seed=7
     - 166, 1, 1
     - 0, 24
     - 1
     - 1440, 3
   * - spacing
     - 165, 1, 1
     - 27, 69
     - 8
     - 0
   * - rowends
     - 165, 1, 1
     - 0, 24
     - 1
     - 0
   * - frames
     - 165, 1, 1
     - 1, 71
     - 2
     - 0
   * - holds
     - 169, 1, 2
     - 2, 46
     - 4
     - 0
   * - padding
     - 165, 1, 1
     - 45, 51
     - 6
     - 0
   * - errors code_error_slices=08
     - 165, 1, 1
     - 1, 47
     - 0
     - 0
   * - ahb
     - 165, 1, 1
     - 0, 24
     - 1
     - 0
   * - framesync
     - 165, 1, 1
     - 1, 71
     - 2
     - 0
   * - core_reset
     - 165, 1, 1
     - 1, 71
     - 1
     - 24, 0
   * - fabric_reset
     - 165, 1, 1
     - 0, 24
     - 1
     - 0

Slice 94
~~~~~~~~

The mutant holds ``full`` at 0, so it is equivalent exactly when no row FIFO reaches its mark. In every bench run the fullest FIFO is lane 0's, at 165 to 169 words, and those of lanes 1 and 2 hold 1 or 2 words. Lane 0's FIFO fills with row ``r + 2`` from lane 2 while lane 0 finishes row ``r``, and lane 2 cannot run further ahead, because row ``r + 2`` needs row ``r + 1`` from lane 1, which needs row ``r`` from lane 0. That keeps the FIFO at about one row (171 words of six doses) and the pipeline. The lane that sign-off drew, lane 2, reads right behind lane 1. The check shows that the mutant acts in no bench run. It does not show that no input reaches the mark, because the bound on lane 0's lead is argued and not proven across the three lanes, their SRAMs and the word supply.

Slice 22 and top 4
~~~~~~~~~~~~~~~~~~

The crossing flag of a code is read only when the code is dropped past the stripe end, where a flagged code makes the lane rewind instead of skipping to the next beat. The proof shows that both mutants flag only codes that end in their beat, at 10 bits left (slice 22) or for an escape that ends exactly on an odd boundary (top 4). After such a code fewer than 64 bits remain to the boundary, while a count wrapped past the boundary is at least 64, so every word taken since the boundary is still whole in the register, and the rewind replays exactly those words. The stripe-end check confirms this at each of the 27 skips where slice 22 would rewind, and at every skip with the words whole. Both paths then resume on the next beat's first bit, so the pixels are the same and only the cycle in which the next stripe's pixels leave can move. The interface note states no such time (sections Code, and Frames and stripes), so we found no port test for either mutant. The lane-level step, that the register holds the replay words, is checked in the bench and not proven.

Top 4 flags 1 to 16 codes in 10 runs, and the padding run drops 3 of them: frame 0 of slice 1, whose three-bit escape is the all-zero code, ends with a padding escape on the beat's last bit. In each case the decoder had already taken a code of the next beat, which is flagged in the RTL too, so the lane rewinds in both and the mutant changes nothing. A stripe end where it acts needs the lane to stop decoding right after that escape, with a word of the next beat already in the register. The bench holds at most 12 runs, and we did not change an existing case to reach it.

Top 14
~~~~~~

The mutant withholds the next pixel when the lane has exactly 2 credits and none returns, where the RTL sends it. That state comes only in the backpressure and core reset runs, at most 3 cycles after a cycle with ``pix_ready`` low, and never under a ``pix_ready`` that stays high. The note promises one pixel a cycle only while ``pix_ready`` stays high and lets a lane miss cycles while its row above refills, so the mutant moves pixels only where the note leaves the timing free. An earlier trace comparison found 84 pixels of lane 2 of every slice delivered up to 8 cycles later in the backpressure run, the same pixels. It stays open, because the credit loop closes through the top's gatherer and no proof at ``dcmp`` was tried.

Not checked: the slice draw was not rerun for this record, and no run of sign-off's function checks was made for it, since no file that sign-off reads has changed. The harness of slice 16 copies the word path's wiring from ``dcmp_slice`` by hand, so a change there must be made in it too.
