fix-05: release 3.1, end write only for a waiting read
======================================================

:Command: ``make fix-layout``, ``signoff run signoff/siarnaq_adr_fix.toml
   --record``, the own checks of release 3.1 in ``scripts/signoff.sh``, and
   ``make fix-cdc``
:Sources: release 3.0 with ``fix/rtl.patch`` and ``fix/tb.patch`` of the
   commit that adds this record
:Layout: the settings of ``fix-04``, from synthesis

Cause
-----

In ``fix-04`` the render level took the write of the record's last word as
soon as that word's last pair was out and no finer level was pending.
Every 2,048th beat sets off the builder's longest run of whole writes into
``u_mem1`` (12 cycles, levels 1 to 11 and level 1's next word), and an end
write due inside that run was granted ahead of the coarser levels still
pending, so the run took 13 cycles. A level-1 record of full-height beats
triggered on beat 2,043 mod 2,048 with ``POST`` 7, ``WINDOW`` 1,024,
``ORIGIN`` -6,992 samples and ``STEP`` 16 samples has its last pair in
slot 0 of word ``256m``, and its first column's one read of an old word met
that run: ``STEP_CYCLES`` read 22 where 21 is the bound, and 23 with a first
column of two reads. The interface document had been raised to 13, 22 and
24 cycles to match.

Fix
---

The mapper puts out ``read_absent``, high in READ while its unit is not yet
present, and the pyramid takes the end write only in such a cycle. While the
render level's current word holds the record's last pair every earlier word
of the record is written, so the unit that the mapper waits for is that word
and no other read waits behind the end write. The model takes the same rule.
The interface's figures are back at 12, 21 and 23 cycles, and the design
plan's end write states the new condition.

``fix/mends`` gains two records of the scenario above, with one and two
reads in column 0: the generator fails unless the model holds the first read
for the whole run of 12 and gives ``STEP_CYCLES`` 21 and 22, and the bench
compares ``TIMING`` with that. On the RTL of ``fix-04`` the records alone, in
a scratch case with the new vectors, fail at both reads of ``TIMING``:

.. code-block:: text

   ERROR cycle 5328: read of 038 gave 0016042e, expected 0015042e under mask ffffffff
   ERROR cycle 9421: read of 038 gave 0017042e, expected 0016042a under mask ffffffff

and the whole of ``fix/mends`` fails there from cycle 9,731, where an end
write now comes later. Both pass on this RTL. With ``read_absent`` tied to 1
in the end write's condition (the rule of ``fix-04``) or to 0, ``fix/mends``
fails (mutants made by hand, cycles 9,739 and 9,736). The end write no
longer lands in ``workload``, whose render time returns to release 3.0's
1,055 cycles. ``zoom`` and ``selftest/traffic`` still move against release
3.0, and every vector of ``tests/cases/release-3.1`` was written again.

Results
-------

SIGNOFF PASS for ``siarnaq_adr-fix``, 31 checks passed in 7 min:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        9 of 9 items passed
   figures: bench_tile_cycles=1055 bench_step_cycles=9 ... synth_cells=18510 ...
            power_mw=47.561 period_ns=8 setup_slack_ns=0.22657 hold_slack_ns=0.079945
   SIGNOFF PASS siarnaq_adr-fix: 31 passed; not applicable: rebuilt, levels, record

All own checks of release 3.1 passed (``scripts/signoff.sh``'s steps for
``fix`` after the sign-off, and ``make fix-groups``):

.. code-block:: text

   check_clock: insertion delay 1.861 ns (limit 3.00), skew 0.429 ns (limit 0.60)
   check_spares: 86 groups, 1290 spare cells, 172 spare flip-flops, 86 spare clock gates
   check_spares: 25259 logic cells, distance to the nearest group: worst 140.5 um
   check_chains: 4439 of 4439 scan flip-flops on 8 chains
   check_revision: PASS, the ties give 0x31
   hold_buffers: 927 in all
   hold_buffers:   648 to SRAM input

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fix-04``
     - ``fix-05``
   * - Setup, ``func`` slow; ``shift`` slow
     - +0.187 ns; +2.841 ns
     - +0.227 ns; +2.519 ns
   * - Hold, fast
     - +0.057 ns
     - +0.080 ns
   * - Power at the workload
     - 47.34 mW
     - 47.56 mW
   * - Clock, sequential, macro, combinational power
     - 7.01, 6.36, 32.35, 1.62 mW
     - 7.08, 6.36, 32.49, 1.62 mW
   * - Insertion delay, skew, slow
     - 2.050 ns, 0.407 ns (stage not named)
     - 2.086 ns, 0.421 ns (tree); 1.861 ns, 0.429 ns (routed)
   * - Least SRAM lead, slow; fast (routed)
     - +0.126 ns; +0.052 ns
     - +0.144 ns; +0.066 ns
   * - Cells after synthesis, placed; utilization
     - 18,615, 26,761; 52.8%
     - 18,510, 26,560; 52.8%
   * - Hold buffers, to SRAM inputs
     - 960, 669
     - 927, 648
   * - Spare groups, worst distance
     - 88, 138.4 um
     - 86, 140.5 um
   * - Mutants, coverage
     - 28 of 30, 19 of 20; 99.60%, 99.13%
     - the same
   * - Static IR drop
     - 0.03% (0.42 mV)
     - 0.05% (0.65 mV)
   * - Render time of ``workload``
     - 1,056 cycles
     - 1,055 cycles

The macros draw 32.49 mW, as in release 3.0 and 0.14 mW more than in
``fix-04``. The workload makes no end write now (the model counts 0), and
its vectors equal those of release 3.0. The record of ``fix-04`` quotes its
insertion delay without naming the stage, and the clock check prints the
tree's figures first. ``make fix-cdc`` passed both crossing benches, and
``make fix-bench-four-state`` every run four-state. No ECO was made. The
DEF's sha256 is ``4404d22fff4e70d4...``. The sampled mutants of the sign-off
do not touch ``read_absent``, so the two made by hand above are the check of
it.
