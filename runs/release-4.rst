.. ------------------------------------------------------------------
.. release-4.rst    release bars on run final-16's database
.. ------------------------------------------------------------------

=======================================
Run release-4: Release Bars on final-16
=======================================

Run release-4 is ``make release`` in run final-16's clone (commit
``8ea0e55``), on its final database, from 05:35:26 to 05:53:49 UTC on
2026-12-24. The target runs ``signoff run signoff/beamformer.toml
--release`` at make's thread count of 8, with its reports in
``build/beamformer/signoff_release/``. Runs release-1 to release-3 were
called by hand on 6 threads, so this is the first release check at the
pinned thread count. The ``gds`` and ``views`` prerequisites found every
signature unchanged and rebuilt nothing.

::

    PASS  drc          3 of 3 items passed, 1077 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beamformer: 30 passed; not applicable: frozen, rebuilt,
        levels, faults

Every check passed, and the record check holds the figures within 2% of
``runs/signoff.csv``, which run final-16 had written. The run's notes leave
the same items open as run release-3 (``runs/release-3.rst``):

- The kit's extra DRC rules were not run ("this is a release of over
  10,000 cells"), and metal density was not checked by the command. Both
  are left to the chip (``doc/integration.rst``, section 9).
- The SRAMs are black boxes to DRC and LVS.
- The netlist-against-RTL check compares with ``scan_en`` low only, and 208
  of its 45,085 compare points rest on 20,000 random cycles.
- The same four mutants survive: the table SRAM's read enable stuck at 1,
  a slice's hold flag never reset, an inverted load of the AHB address
  holding register, and a slice's restart term stuck at 0.
- Power is taken from a gate-level run without cell delays, so glitch
  power is left out.

The project's own rows are not judged by the command. Every own check of
run final-16 passed (``runs/final-16.rst``), and ``signoff/pending`` holds
only the cell-count row, whose planned size was corrected.
