R13: the gap buses merged with OR gates
=======================================

R11 left the top's global route one track over at one place. Of the 2,900
nets that cross the middle of the spine, 512 were the gap buses of the four
south banks on their way to ``status_build`` at the north end, through a
select by the asked bank. At commit 030f94a a bank drives zero gap count and
data between beats, and ``status_build`` merges the eight buses with OR gates
alone. An assertion in ``status_build`` (``gap_one_bank``) checks that no bank
drives its bus outside a beat and that at most one answers. With the old bank
it failed in four runs (``status``, ``segments``, ``bank0``,
``backpressure``); with the new one all twelve runs pass at both levels, and
the bench figures stay at 4,000, 10 and 2,575.

The first form of the assertion checked every cycle once the core reset was
high. The bank's whole sign-off then failed gatesim in all 24 runs: a
gate-level bank starts from random states, and the core reset reaches
``status_build`` two cycles after the port's, so the check saw a bank that
had not yet been reset. At commit 2dd85d7 the assertion judges each captured
beat instead (one bank answers, no other drives its bus). The RTL runs pass
at both levels, and five runs fail on it with the old bank.

The bank went through its flow again (about two minutes) and its whole
sign-off at commit 2dd85d7 passed, with the figures written to
``signoff.csv``:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rlcrx_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - bank figure
     - R12
     - R13
   * - synthesized cells
     - 14,308
     - 14,173
   * - die
     - 52.92 by 261.9 um
     - 52.812 by 261.9 um
   * - routed utilization (project check)
     - 54.13%
     - 54.27%
   * - setup SS, hold FF (sign-off)
     - +35.6, +11.1 ps
     - +29.5, +6.5 ps
   * - SRAM paths in func, flow's timer
     - +110.7 in, +369 out
     - +106.2 in, +338.1 out
   * - static IR drop, worst rail
     - 0.098%
     - 0.094%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20

The bank narrowed by two sites, so the top die is 185.652 um wide. The top,
from synthesis to global route with R11's settings:

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R13
   * - global-route demand, all layers
     - 4,180,338
     - 4,095,195
   * - overflow places, first route / after repair / end
     - 1 / 97 / 1
     - 1 / 52 / 1
   * - setup SS, hold FF after repair (ps)
     - +21.6, +12.8
     - +25.9, +10.8
   * - spine cells synthesized, at global route
     - 27,780, 80,159
     - 27,556, 78,307
   * - SLVT share at global route
     - 31.0%
     - 26.7%

The demand fell by 2%, and the one place left moved to (67.8, 473.1) um,
5 um south of the middle fence, under the crossbar's per-bank lane
selections. Placed by wire length, all eight selections stand beside the
middle fence, since the cost of a selection's four lane inputs and one bank
output is about the same wherever it stands.

A run that fenced each bank's selection (169 cells, traced from its
``seg_desc`` pins back to the registers) beside its row was stopped at
global route: 29 places over on the first route, and -658.6 ps after
placement, where the crossbar's grant logic between ``lane_in*`` and the
credit registers had been drawn away from the south fence. The fence code
was taken back. Placing the selections at the rows, as the plan has them,
needs the grant logic fenced south with them, and is the next step.

Three more trials from R13's clock tree or its settings each ended on one
place or more, at another spot each time:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow places, first route / after repair / end
     - setup SS, hold FF (ps)
   * - through bus (stages 0 and 1, with their buffers, 5,320 nets) kept on M6 and M7, route only
     - 0 / 62 / 4
     - n/a
   * - placement density 0.40 instead of 0.55
     - 11 / 20 / 1
     - n/a
   * - both
     - 7 / 25 / 1
     - +16.2, +3.9

Every place left is an edge of 29 tracks carrying 30, with real tracks to
spare ("0 edges short of tracks"), so the middle of the spine is full to
within a track of the adjusted capacity wherever the last wire lands. A
lasting fix has to take wires out of the middle rather than move them.

