RTL freeze
==========

The RTL is frozen at commit 5793295 ("Rewrite four RTL forms Icarus cannot
elaborate; add reset and scan-shift checks"), the last commit that changed
``rtl/`` or ``design.json``. The frozen tree is::

    git rev-parse 5793295:rtl      b8e6f8dbab02dee768d77bc117683027c8899222

and ``git diff 5793295 -- rtl design.json`` is empty on every later commit
that this record stands on. From here on, an RTL change needs a reason from
a report, a review or a failing test, named in its commit message.

No such change has landed. For the review finding on assertions under random
start values, trial commits that were not kept on main armed the protocol
assertions of four modules at their first reset; the ``design`` check refused
the only form that kept the netlist (a tool switch), so the RTL keeps the
frozen text and the bench holds the assertions off until the first compute
reset instead (``runs/backend/05_clean_checkout.rst``).

What the frozen RTL has passed when it was frozen
-------------------------------------------------

* The bench, 11 runs, with signoff's lock, design, bench and mutants checks:
  27 to 29 of 30 mutants and 17 to 19 of 20 control mutants over three draws
  (commit e02733d, on the same RTL).
* Coverage 99.23% of lines and 98.84% of branches (signoff ``coverage``,
  commit e02733d); the check runs in CI from commit 50fb013 on.
* The four-state reset simulation (``make check-reset-sim``) with no unknown
  control output after reset.
* Placement of the committed RTL at +24.9 ps setup at SS with ideal clocks
  (``runs/flow/05_placement_committed_rtl.rst``).

What was left open in the RTL at the freeze
-------------------------------------------

* The three store modules repeat their read-register logic (about 30 lines
  each, ``duplicates`` rows D1 to D3). A shared module would serve them; it
  was left, since it changes no function and would have restarted the back
  end.
* The stream decoder's protocol assertions can fire before reset when an RTL
  simulation starts from random values. Sign-off simulates the RTL from zeros
  and the netlists without assertions, so no check is affected
  (``doc/verification.rst``).
