Release 1.0
===========

Release 1.0 is the first hand-off of Quilcene-RLCRX, the RLC acknowledged-mode receive reassembly engine, as one hard block ``rlcrx`` with eight hardened banks ``rlcrx_bank``, in ASAP7 at 850 MHz. It is tagged ``v1.0``. Its design files are those of commit 4257d10, and the commits after it up to the tag change only documents.

Sign-off
--------

The release run is run R20 in the project's table of runs. It was one ``make signoff RELEASE=1`` from a fresh clone with an empty build folder, followed by ``make handoff``. It rebuilt both levels from RTL to GDS, ran the sign-off command on each with the release bars and ran every project check, all in one pass.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, SS
     - Hold, FF
     - Static IR drop
     - Power
   * - ``rlcrx_bank``
     - SIGNOFF PASS, release bars
     - +29.5 ps
     - +6.5 ps
     - 0.094%
     - 26.53 mW
   * - ``rlcrx``
     - SIGNOFF PASS, release bars
     - +30.6 ps
     - +11.0 ps
     - 1.78% (VSS)
     - 245.4 mW

The project's checks passed on the final layouts of the same run. Flat timing of both levels with their parasitics gives +7.4 ps of setup at SS and +4.0 ps of shift hold, every one of the 34 macros keeps at least 60 ps of setup slack (+66.0 ps at worst, into a register file), and every bank port keeps its budget in all eight placements (+28.8 ps at worst). The 36 scan chains shift end to end on the final netlists, MBIST passes on all 34 macros there, and no control output is unknown after reset. The README gives every target with its figure.

What you get
------------

``make handoff`` writes ``build/handoff/`` from the signed-off build:

* the GDS of both levels, the top's with its banks;
* LEF abstracts of both levels, with the pins on their planned edges and the top's supply on M8 and M9;
* Liberty views of both levels at the slow, fast and typical corners, each written in a session of its own;
* the final netlists with scan and MBIST, and their SPEF;
* the SDCs of the ``func``, ``mbist`` and ``shift`` modes of both levels;
* the bank's port budgets with the worst margin of each port in the eight placements, as a table and as SDCs;
* the scan chain and MBIST maps;
* a manifest with each file's sha256, the commit and the sign-off reports.

Its own check fails on a missing or empty view and on port lists of LEF, Liberty and netlist that disagree. The integration notes (``doc/integration.rst``) describe the pins, supplies, clocks, resets, budgets, test modes and power that your chip must provide for.

Known limits
------------

* The SRAM and register-file views are typical only and carry a 10% derate, so every figure on a macro path is an estimate.
* The margins of flat setup (+7.4 ps), shift hold (+4.0 ps) and the register-file inputs (+66.0 ps) are thin. Their causes are found, and fixes that give +33.6 ps, +10.2 ps and +81.0 ps on a routed trial wait on the branch ``margins-eco`` for a whole sign-off run (R21).
* The top's IR figures at the banks rest on the bank abstract's supply pins, written as 5 µm segments.
* The SDCs take the mean clock arrival from a helper of the installed sign-off command.
