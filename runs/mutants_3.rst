=================================================
Run mutants_3: result word while the port is idle
=================================================

1 Cause
=======

Survivor 105 of the control draw (run ``mutants_2``) keeps the top slot of
the result queue on a pop instead of clearing it. The stale word then moves
down to the head of the queue and shows on ``result_data`` while
``result_valid`` is 0. The interface did not say what ``result_data`` holds
in that state, so no test could see the change.

2 Fix
=====

"ntn_sync_engine: Ports and Registers", section 2.5, now states that
``result_data`` is 0 while ``result_valid`` is 0. The RTL already behaves so
(a pop clears the top slot, and every slot at or above the word count is 0).
The result consumer of the testbench checks it at every falling edge of
``clk``, in reset too. The RTL and the draw are unchanged.

3 Result
========

``signoff run --only bench`` passes on the RTL (16 of 16 runs, 46 s of
simulation). The mutation was then applied by hand to a copy of the
repository (``end else if (pop)`` of ``rtl/result_port.sv`` made
``end else if (1'b0)``) and the bench run there fails two runs:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 78 s
     fail run/test=result_port,seed=1: ERROR at 3427054.0 ns, clk 421014:
          result_data 0x1600416d while result_valid is 0
     fail run/test=continuous: ERROR at 7455865.6 ns, clk 915954:
          result_data 0x1e00416d while result_valid is 0

The mutants check of the sign-off command was not run again here, so its
catch rate for the control draw stays the 17 of 20 (85%) of run
``mutants_2`` until the next whole run, which should count 18 of 20.
