Run r41: the top laid out again from the repaired hub RTL
=========================================================

The hub RTL was repaired for four faults found at the top's ports (design
review R-16 to R-19): edge symbols under moving finger delays, stale
carries of a returning user, lists with N = 0 and the torn ``USER_HI``
read. The engine's RTL, scripts and views are unchanged, so only the top
needed a new implementation, followed by the kit-update ECO of both levels.

``make signoff`` ran in a fresh clone of commit 44bb26c, whose flow inputs
are those of the landing commit, from 17:38. Its build folder started
empty except for the engine's frozen build (``build/pic_engine``, to GDS
and views), made the same afternoon in a clone of d16ab66 from identical
engine inputs, so that the engine's 55 minutes were not spent again. The
content hashes of the flow's stages matched, so ``make signoff`` only
redid the engine's final timing reports. Every later step of the engine
(its sign-off, the kit update, its ECO and the ECO's sign-off) and every
step of the top ran in this run.

Results
-------

.. code-block:: text

   SIGNOFF PASS pic_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   pic_top: final database (6_final.rpt) setup -0.518 ns func slow, TNS -3.388 ns
   (ss_write_data[13]); GDS stopped when the session ended

Both engine configurations sign off with the figures of run r37 and r38
(setup +0.497 ns shift, +0.777 ns func; +0.452 and +0.570 ns under the
update; hold +0.045 and +0.049 ns). The engine's ECO added 6 of 27,865
instances (0.022%). The top's frozen flow wrote its final database at
22:08, whose report misses setup by 0.518 ns on the D2 store write path;
its GDS was stopped when the session ended. The repaired top does not sign
off from this layout.

Top flow
--------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, func slow (ns)
     - TNS (ns)
     - hold (ns)
     - notes
   * - placement (estimate, ideal clocks)
     - -0.562
     - -4.124
     - -0.296 fast
     - 59,194 instances, 61.3% utilization
   * - clock tree
     - -1.060
     - -9.583
     - +0.052 fast
     - 64,928 instances, 62.2%
   * - global route
     - -1.043
     - -91.374
     - -0.042 fast, -0.050 slow
     - 2 congested gcells
   * - detailed route
     - not reported by the stage
     -
     -
     - 0 violations after the antenna rounds, 8,146 s
   * - first routed repair round, extracted before it
     - -0.566
     - -9.632
     - +0.017 slow, -0.039 fast
     - 0 nets in pieces, 6 clock nets split
   * - after its repair, new nets without wire
     - -0.402
     - -2.282
     - +0.155 slow, +0.080 fast
     - 879 nets rerouted
   * - second routed repair round, extracted before it
     - -0.903
     - -19.9 (repair's count)
     -
     - 76 endpoints below zero
   * - after its sizing
     - -0.739
     - -15.1 (repair's count)
     -
     - 12 endpoints below zero, all ``ss_write_data``
   * - final database (``6_final.rpt``), rerouted and extracted
     - -0.518
     - -3.388
     - +0.152 slow, +0.061 fast
     - 183,739 instances; worst endpoint ``ss_write_data[13]``

The worst path at every stage runs from the carry add of the D2 combine
(``add_quad_c``, ``carry_quad_c``) through the 17-bit add, the 8-bit
saturation, the held-symbol multiplexer and the store write multiplexer
into ``ss_write_data``, the symbol stores' input register. At the clock
tree stage it had about 6.9 ns of data delay, and the capture clock came
0.49 ns before the launch clock. About 4 ns of it is the add. The
saturation's ``nor4`` alone took 1.0 ns, and its output fans out to both
copies of the 32-bit write word.

.. code-block:: text

   ss_write_data[15]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)   10.36   11.42   -1.06 (VIOLATED)
   RSZ-0075 makeBufferedNet failed for driver _93889_/Y
   repaired, new nets without wire: setup -0.402 ns (total -2.282)

The same stage existed before the repairs, and runs r37 and r39 closed
with it. The repair changed what loads the stage's registers and which
symbols the held marker selects, not the logic between the registers, but
this placement puts the adder far from the store's input register. Sizing alone in the second round is not
expected to recover 0.4 ns. The cause is the stage itself, which does the
add, the saturation and both multiplexers in one period ahead of a register
at the store. The fix that follows is a register between the saturated word
and the store write, which adds one cycle to the final combine, followed by
a new run of the top.

Timing of the steps
-------------------

The machine of this run was slower than that of r39. The engine's frozen
flow took 55 minutes with 4 threads (r39: 23 minutes), and the top's
detailed route 2 h 16 min with 8 threads.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - engine (taken over, final timing reports only)
     - 17:38:53
     - 17:40:28
   * - engine sign-off
     - 17:40:28
     - 18:19:30 (with its own checks)
   * - engine ECO and its sign-off
     - 17:40:28
     - 18:37 (with ``check_eco``)
   * - top, synthesis to global route
     - 17:40:28
     - 18:38
   * - top, detailed route with antenna rounds
     - 18:38
     - 20:44
   * - top, first routed repair round
     - 20:44
     - 21:45
   * - top, second routed repair round
     - 21:45
     - 22:07
   * - top, final database and reports
     - 22:07
     - 22:11 (GDS stopped at the session's end)

Not run or not finished
-----------------------

The top's GDS, its sign-off and own checks, the top's ECO with its
sign-off and checks, flat timing of both hierarchies, ``check_ir`` and the
hand-off did not run. None of them can make the top sign off from this
layout, since the frozen top misses setup by 0.518 ns on a path that the
ECO's 0.2 ns margin cannot cover.

Before the run, the repaired RTL and the new tests passed the bench (16
of 16 items), coverage (99.3% lines, 96.8% branches) and mutants (29 of 30,
18 of 20 in control, the same three survivors), with
``signoff run --only lock,design,bench,coverage,mutants`` at 44bb26c.
