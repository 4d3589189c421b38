Search and placement changes, first clean run
=============================================
Run ``route-9`` of the run table: ``make signoff NUM_THREADS=8 RECORD=1`` in a
clean clone of commit ``f03fe7d``, end to end in 127 minutes. It is the first
run of the faster search (``b99d777``, ``f03fe7d``), of the capture registers
placed at their SRAM pins and of the chain heads kept off the tip store
(``dfcd42d``). The outline stays at the frozen 2,211.36 x 1,383.48 um core.

Sign-off
--------

.. code-block:: text

   PASS  design size structure bench placement antenna crossings coverage grid
         equiv parasitics corners macros constrained sdc exceptions routing
         power gatesim ir rtl lvs mutants drc
   FAIL  electrical   nothing fails under the pending row nalanda_cpl:electrical
   FAIL  slack        setup/func/slow_1p08V_125C: -0.048638 ns (at least 0),
                      u_search.u_lane[2].u_core.q_biased[19]_reg/Q to
                      u_search.u_reduce.part_valid_reg/D; 9 of 11946 endpoints miss
   OPEN  clocks       port_skew/func/slow_1p08V_125C/core_clk: 0.9046 ns (at most 0.5),
                      u_search.u_reduce.entering_tip[17]_reg/CLK at 3.508, mean 2.604;
                      5 of 151 port registers over
   FAIL  goals        search_cycles_beyond_streaming 1465 (at most 1476) passes;
                      nothing fails under its pending row
   SIGNOFF FAIL nalanda_cpl (not signed off): 24 passed; failed: slack, electrical, goals; open: clocks

The SRAM output load and the search time now pass, so their rows are stale.
Hold is +0.029 ns at the fast corner, DRC (862 rules) and LVS pass, power is
51.7 mW and the static drop 0.13%. The own checks all pass, with every bad
input refused. 63,402 cells take 923,702 um2, 52.4% of the core with the
macros.

Causes and fixes
----------------

- Port skew. The chain heads left the tip store, but the north-first
  serpentine still ended chains 4 to 6 on reduction-tree registers between
  the tip banks. A latency map of the first ECO pass's database (every
  register's clock arrival at the slow corner) shows the tree reaching the tip
  bank stack and its channels 3.0 to 3.8 ns after the edge, and every other
  region 2.4 to 3.0 ns. The strips' south ends lie at 2.62 to 2.78 ns, so the
  serpentine now starts and ends there (``ce19c88``).
- Setup. The ECO's second pass repaired setup to +0.003 ns, and routing the
  repaired nets again took 0.05 ns of it. The first pass lost 0.11 ns the
  same way. The ECO now repairs setup to a 0.15 ns margin (``fc62d5f``).
- The stale rows go with route-10, which passes all three items.
