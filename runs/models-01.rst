models-01: timing models against the block's own timing
=======================================================

:Commit: 9da086e (layout of run route-07)
:Command: ``make models-check``

``siarnaq_adr`` is handed off with one Liberty model for each corner (slow,
typical, fast), from which the chip times the block's ports. ``make
models-check`` times the block at each corner twice, once from its model and
once from its own routed netlist, and compares the worst setup and hold slack
of every port group. It also compares the insertion delay that each model
carries with the clock arrivals inside the block, and checks that each model
was written at the nominal conditions of its cell library. All 72 items
passed::

    check_models: slow rl_out               setup model  +2.631  own  +2.632  difference  -0.000  agrees
    check_models: slow core_rst_n           setup model  +9.290  own  +7.737  difference  +1.553 (expected +1.553)  agrees
    check_models: fast rl_out               hold  model  +0.139  own  +0.138  difference  +0.000  agrees
    check_models: fast core_clk insertion   max   model  +0.753  own  +0.753  difference  +0.000  agrees
    check_models: PASS 72 items, every one within 5 ps or untimed on both sides

The run writes its table, with four decimals, to ``models_check.tsv`` in the
hand-off folder.

How the two sides are timed
---------------------------

The own side reads the routed database, the hand-off SPEF and ``model.sdc``,
the functional constraints without their driving cells, from which the
models were written. The cell and SRAM views are those of the corner being
checked:

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``

The model side is a wrapper netlist that instantiates the model once, as
``u_block``, and reads the constraints as the own session applied them
(``write_sdc``), 606 lines at each corner. Only the port delays are changed.

The port budgets count from the mean clock arrival at the block's registers,
and the constraints express this with a reference register near the mean
(``-reference_pin``). The model has no clock tree, and its arcs count from
its clock pins, which the clock reaches at 0 in the wrapper. The outside
registers are therefore clocked at the reference register's arrival, which is
added to each input delay and subtracted from each output delay. The late
arrival is taken where the reference launches a setup path or captures a hold
path, and the early one elsewhere.

.. list-table:: Arrival at the reference registers, early and late (ns)
   :header-rows: 1

   * - Clock
     - Reference register
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - ``g_engine[3].u_engine.access_hits[3]``
     - 1.5422, 1.7045
     - 0.9967, 1.1017
     - 0.6828, 0.7546
   * - ``fabric_clk``
     - ``u_cdc.fabric_snapshot[11]``
     - 0.7427, 0.8208
     - 0.4714, 0.5210
     - 0.3169, 0.3503

At slow, the 3.5 ns sample bus budget thus becomes 5.2045 ns for setup, and
the 4.3 ns raster link output budget becomes 2.7578 ns. When you time the
block from its models, move the budgets in the same way, by the block's
arrival at that corner.

Results
-------

Each cell gives the model's slack and the own slack in ns, then their
difference (model less own) in ps. The own slack is taken without
reconvergence credit, for the reason given below. ``rl_out`` holds
``rl_data``, ``rl_valid`` and ``rl_last``, ``ahb_in`` and ``ahb_out`` hold
the AHB-Lite inputs and outputs, and the checks of the two resets are
recovery and removal.

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Slow
     - Typical
     - Fast
   * - ``smp_in``
     - setup
     - +3.7493 / +3.7493 / +0.0
     - +4.1850 / +4.1851 / -0.1
     - +4.4383 / +4.4383 / +0.0
   * - ``smp_in``
     - hold
     - +0.4731 / +0.4731 / +0.0
     - +0.2836 / +0.2836 / +0.0
     - +0.1735 / +0.1735 / +0.0
   * - ``rl_ready``
     - setup
     - +1.3906 / +1.3905 / +0.1
     - +2.4194 / +2.4194 / +0.0
     - +3.0074 / +3.0074 / +0.0
   * - ``rl_ready``
     - hold
     - +0.5523 / +0.5523 / +0.0
     - +0.3165 / +0.3165 / +0.0
     - +0.1871 / +0.1871 / +0.0
   * - ``rl_out``
     - setup
     - +2.6315 / +2.6316 / -0.1
     - +3.1895 / +3.1895 / +0.0
     - +3.5186 / +3.5186 / +0.0
   * - ``rl_out``
     - hold
     - +0.4225 / +0.4225 / +0.0
     - +0.2410 / +0.2414 / -0.4
     - +0.1385 / +0.1384 / +0.1
   * - ``ahb_in``
     - setup
     - +2.3032 / +2.3035 / -0.3
     - +3.3924 / +3.3927 / -0.3
     - +4.0219 / +4.0222 / -0.3
   * - ``ahb_in``
     - hold
     - +0.4853 / +0.4852 / +0.1
     - +0.2918 / +0.2918 / +0.0
     - +0.1737 / +0.1737 / +0.0
   * - ``ahb_out``
     - setup
     - +3.2587 / +3.2587 / +0.0
     - +3.7975 / +3.7976 / -0.1
     - +4.1142 / +4.1142 / +0.0
   * - ``ahb_out``
     - hold
     - +0.6155 / +0.6155 / +0.0
     - +0.3584 / +0.3584 / +0.0
     - +0.2169 / +0.2169 / +0.0
   * - ``fabric_rst_n``
     - recovery
     - +2.9327 / +2.9326 / +0.1
     - +3.7869 / +3.7868 / +0.1
     - +4.2762 / +4.2762 / +0.0
   * - ``fabric_rst_n``
     - removal
     - +0.6466 / +0.6465 / +0.1
     - +0.3828 / +0.3829 / -0.1
     - +0.2365 / +0.2366 / -0.1
   * - ``core_rst_n``
     - recovery
     - +9.2901 / +7.7368 / +1553.3
     - +9.0896 / +8.0935 / +996.1
     - +8.9721 / +8.2899 / +682.2
   * - ``core_rst_n``
     - removal
     - untimed
     - untimed
     - untimed
   * - ``scan_in``
     - setup
     - +4.9171 / +4.9170 / +0.1
     - +5.4019 / +5.4020 / -0.1
     - +5.6848 / +5.6848 / +0.0
   * - ``scan_in``
     - hold
     - +0.3946 / +0.3946 / +0.0
     - +0.2399 / +0.2399 / +0.0
     - +0.1529 / +0.1529 / +0.0
   * - ``scan_out``
     - setup
     - +3.2849 / +3.2850 / -0.1
     - +4.3806 / +4.3806 / +0.0
     - +5.0213 / +5.0213 / +0.0
   * - ``scan_out``
     - hold
     - +0.8019 / +0.8019 / +0.0
     - +0.4592 / +0.4592 / +0.0
     - +0.2783 / +0.2783 / +0.0
   * - ``scan_en``, ``test_mode``
     - both
     - untimed
     - untimed
     - untimed

The difference on ``core_rst_n`` is the one the check expects, as explained
below. No other difference exceeds 0.4 ps.

Agreement
---------

A group agrees when the model and own slacks are within 5 ps. Both sides run
in the same timer, on the same netlist, parasitics and constraints, so what
remains is the model's table lookup at the constraints' 20 fF load and zero
input transition, and the rounding of its values to 0.01 ps. The faults that
the check is meant to catch are far larger, such as a model of the wrong
corner, a lost derate or a lost arc. A lost derate alone moves ``rl_out`` by
about 145 ps at slow, 5% of the 2.9 ns clock-to-output of ``rl_valid`` in the
slow model. 5 ps is also a tenth of the 0.05 ns hold uncertainty, so a model
within it cannot move a hold verdict at the top by much. A group that has a
path on one side only fails, and so does a group that either side times where
both should leave it untimed.

What the model leaves out or counts differently
-----------------------------------------------

Register-to-register paths inside the block, including the crossings between
the clocks, are not in the model by design.

``core_rst_n`` is bounded to 8.695 ns by ``set_max_delay
-ignore_clock_latency``, which leaves the clock arrival at the reset
registers out. The model folds each register's clock arrival into its check
arc, so its slack exceeds the block's by that arrival, the early arrival at
``u_core_reset.released`` (1.553 ns at slow, 0.996 ns at typical and
0.682 ns at fast). The check therefore compares the model with the block's
slack plus the early clock arrival at each reset register (9.2901, 9.0896 and
8.9721 ns), and the two agree to the fourth decimal. The bound also ends at
the reset bypass multiplexer input ``_2212_/A1``, which case analysis on
``test_mode`` blocks. That endpoint is no register check and has no arc in
the model, and its slack is no lower than the group's worst, which ends at
the synchronizer. The removal check of ``core_rst_n`` is a false path on both
sides.

``scan_en`` and ``test_mode`` are held at 0 by case analysis in ``func``, so
the models hold only their pin capacitance, and no path reaches them on
either side. The models are written in ``func`` alone, and there is no model
of ``shift``. ``ahb_htrans[0]`` is not read by the block and has no arc
either.

The models' clock-to-output arcs are written without the 5% derates, while
their setup and hold arcs already hold them. The wrapper keeps the
constraints' derates, which then act on the clock-to-output arcs alone, and
the chip must apply its derates to the models in the same way.

The own side is compared without reconvergence credit. The reference register
shares the block's clock tree with the registers that launch the outputs, and
the timer credits each output path with the common part of the tree. A
register at the top shares nothing of the block's tree, so the model rightly
carries no such credit. Sign-off times the outputs with the credit, which is
the difference between the two own timings:

.. list-table:: Reconvergence credit of the output groups, setup and hold (ps)
   :header-rows: 1

   * - Group
     - Slow
     - Typical
     - Fast
   * - ``rl_out``
     - 55.5, 55.6
     - 35.5, 35.5
     - 24.3, 24.3
   * - ``ahb_out``
     - 46.6, 62.0
     - 29.6, 39.4
     - 20.0, 26.4
   * - ``scan_out``
     - 110.9, 55.5
     - 71.9, 35.5
     - 49.1, 24.3

The input groups get no credit. The raster link's hold slack at fast is
therefore +0.1385 ns from the model, not the +0.1627 ns that sign-off
reports with the credit.

Insertion delay
---------------

Each model holds the insertion delay of each clock in the
``min_clock_tree_path`` and ``max_clock_tree_path`` groups of its clock pin,
without derates. Read at zero clock transition, they equal the earliest and
latest arrivals at the block's sinks (3,793 for ``core_clk``, the SRAM clock
pins included, and 255 for ``fabric_clk``) with the derates off, to the
fourth decimal.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Model min, max (ns)
     - Own earliest, latest, no derates (ns)
     - Own earliest, latest, derated (ns)
     - Mean arrival, derated (ns)
   * - ``core_clk``
     - slow
     - 1.327, 1.720
     - 1.327, 1.720
     - 1.261, 1.806
     - 1.643
   * - ``core_clk``
     - typical
     - 0.852, 1.105
     - 0.852, 1.105
     - 0.810, 1.160
     - 1.055
   * - ``core_clk``
     - fast
     - 0.582, 0.753
     - 0.582, 0.753
     - 0.553, 0.791
     - 0.719
   * - ``fabric_clk``
     - slow
     - 0.768, 0.785
     - 0.768, 0.785
     - 0.730, 0.825
     - 0.775
   * - ``fabric_clk``
     - typical
     - 0.488, 0.500
     - 0.488, 0.500
     - 0.463, 0.525
     - 0.495
   * - ``fabric_clk``
     - fast
     - 0.328, 0.339
     - 0.328, 0.339
     - 0.312, 0.356
     - 0.334

The clock check reads 1.838 ns for the latest ``core_clk`` sink at slow on
the same layout, 32 ps more than the 1.806 ns above. It times with the
functional constraints, which keep an ``sg13g2_buf_8`` driving cell on the
clock ports, and it extracts the wires again from the routed DEF. The models
carry no mean arrival, which the port budgets count from, so take it from
this table when you move the budgets at the top.

Failures on bad inputs
----------------------

Each bad input was a copy of the hand-off views with one fault, and each run
ended with exit status 2 from make.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the check printed
   * - the slow model with the ``rl_last`` delay tables scaled by 1.03
     - ``FAIL: -86.6 ps off`` on ``slow rl_out setup``
   * - the typical model without the setup arc of ``rl_ready``
     - ``FAIL: no path on the model side`` on ``typ rl_ready setup``
   * - the functional constraints, with driving cells, in place of the
       models' constraints
     - ``FAIL .../own.sdc:615: unparsed line: set_driving_cell -lib_cell
       sg13g2_buf_4 ...``
   * - the hand-off folder without the fast model
     - ``FAIL .../siarnaq_adr_fast.lib is missing``

Not checked
-----------

The models are compared at the constraints' load and input transition only,
so their tables at other loads and transitions, and the clock tree paths at a
real clock transition, are not. Both sides read the hand-off's nominal
parasitics, while sign-off times the slow corner with 12% more capacitance
and the fast corner with 12% less. The shift mode has no model and was not timed. The models'
pulse width, minimum period, capacitance and limit attributes were not
compared.
