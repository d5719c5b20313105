route-04: signed off
====================

:Commit: 4934226
:Command: ``make gds handoff power-sources``, then ``make signoff`` with
   ``SIGNOFF_ARGS=--record``

This is the layout that the README's figures come from. The sign-off command
passed every check in both modes at the slow, typical and fast corners, and
every own check of ``make signoff`` passed::

    PASS  bench        14 of 14 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS siarnaq_adr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS: scan shift of build/route/siarnaq_adr.v
    PASS: known outputs after reset of build/route/siarnaq_adr.v
    check_clock: insertion delay 1.899 ns (limit 3.00), skew 0.444 ns (limit 0.60)
    check_floorplan: core 2480.6 x 1553.6 um, utilization 51.9% (target 52 +- 3)
    raster loop: 5 paths, worst setup slack 4.417 ns

The worst paths:

- Setup, ``func``, slow: ``rl_ready`` to the link register
  ``u_readout.rl_data[3]``, +0.904 ns after the 4.3 ns input budget, through
  the link register's load enable.
- Setup, ``shift``, slow: ``core_rst_n`` to an engine register under the
  8.695 ns bound, +0.285 ns. In test mode the reset port drives the registers
  directly through the reset tree.
- Hold, fast: into the data pins of ``u_pyramid/u_mem1``, +0.074 ns.

The picture is ``doc/images/routed.png``. The engines' banks keep their
logic in the channels between them, the builder, the mapper and the control
fill the pyramid's channel at the west, and the readout gathers at the east
end of the corridor.

What to fix first: the hold buffers (about 800) come mostly from a 0.15 ns
margin at global route that only the SRAM data pins need, and the clock
check's estimate at the clock stage still differs from the routed one by up
to 0.2 ns for the macros' clock pins.
