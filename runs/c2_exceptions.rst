C2: what each timing exception covers
=====================================

Sign-off counted 10,486 of the 40,745 timed endpoints under an exception on R10, from 11 lines of the
constraints. To show that none of them reaches further than its written reason, ``make exceptions``
reads the final layout in each mode, records every exception and case analysis call with the line that
made it while the constraints run, and counts the endpoints that each selects. A path exception counts
the endpoints of the timed paths that its ``-from``, ``-through`` and ``-to`` select (for a false path
on hold alone, the same paths timed for setup), and a case analysis counts the endpoints that its
constant reaches. ``scripts/exceptions.py`` exits 1 if a line, or any single call of a line made in a
loop, covers no endpoint; ``check-exceptions-bad`` sees it fail on such a table.

The first count, on R10 with the constraints of that run, showed one exception that reached too far.
In scan_shift, the bound and the hold false path on ``rst_n`` covered 4,051 reset pins, against 31 in
the functional mode, under the functional reason (a release synchronized in each domain). In scan mode
the bypass multiplexers take ``rst_n`` to every flop's reset directly, so that reason did not hold.
Shift now holds ``rst_n`` high by case analysis, as the tester drives it through every shift, and the
``rst_n`` bound and false path apply to the functional mode alone.

Counts on the final layout of the clock tree plan (C1), with the constraints as committed:

.. list-table::
   :header-rows: 1
   :widths: 11 17 16 7 9 40

   * - Mode
     - Line
     - Command
     - Calls
     - Endpoints
     - Reason, and why the count fits it
   * - func
     - func.sdc:20
     - case analysis 0
     - 1
     - 4,067
     - ``scan_mode`` off: the root gate follows its enable and the reset bypasses take the
       synchronizers; nearly all of its reach is the reset pins behind the bypasses
   * - func
     - func.sdc:21
     - case analysis 0
     - 1
     - 8,195
     - ``scan_en`` off: every flop takes its functional input, one scan enable pin per flop
   * - func
     - func.sdc:22
     - case analysis 0
     - 1
     - 10
     - ``scan_in`` idle: the first flop of each of the ten chains
   * - func
     - crossings.sdc:38
     - max delay
     - 49
     - 57
     - paths into synchronizer first stages from another clock, one call for each synchronizer and
       source clock
   * - func
     - crossings.sdc:40
     - false path, hold
     - 49
     - 57
     - the same first stages, which have no hold relation with the launching clock
   * - func
     - crossings.sdc:65
     - max delay
     - 9
     - 525
     - held words and FIFO words into the registers of the other clock that capture them
   * - func
     - crossings.sdc:67
     - false path, hold
     - 9
     - 525
     - the same captures, whose hold margin the qualifying synchronizer gives
   * - func
     - crossings.sdc:75
     - max delay
     - 1
     - 31
     - ``rst_n`` into the reset synchronizers of the four domains
   * - func
     - crossings.sdc:77
     - false path, hold
     - 1
     - 31
     - the same synchronizers, which release the reset at their own clock
   * - scan_shift
     - scan_shift.sdc:20
     - case analysis 1
     - 1
     - 4,067
     - ``scan_mode`` on: gate held open, resets bypassed
   * - scan_shift
     - scan_shift.sdc:21
     - case analysis 1
     - 1
     - 8,195
     - ``scan_en`` on: every flop takes its scan input
   * - scan_shift
     - scan_shift.sdc:26
     - case analysis 1
     - 1
     - 4,051
     - ``rst_n`` held high by the tester: every reset pin, which the bypasses feed from it
   * - scan_shift
     - crossings.sdc:38
     - max delay
     - 46
     - 54
     - first stages of the synchronizers, as in func
   * - scan_shift
     - crossings.sdc:40
     - false path, hold
     - 46
     - 54
     - as in func
   * - scan_shift
     - crossings.sdc:65
     - max delay
     - 9
     - 525
     - as in func
   * - scan_shift
     - crossings.sdc:67
     - false path, hold
     - 9
     - 525
     - as in func

.. code-block:: text

   exceptions: func 121 calls from 9 lines cover 12454 endpoints
   exceptions: scan_shift 113 calls from 7 lines cover 12433 endpoints
   exceptions: PASS, 16 exception lines
   PASS  exceptions   3 of 3 items passed, 243 s
   PASS  constrained  19 of 19 items passed, 243 s
   PASS  crossings    8 of 8 items passed, 46 s
   figures: timed_endpoints=37169 exceptions=12 excepted_endpoints=2384      (R10: 40745, 11, 10486)

Sign-off's timing group on the same layout passed with the new constraints, and its crossing check
passed once the project's configuration no longer listed an ``rst_n`` crossing for scan_shift, where
none is left. Its count of excepted endpoints fell from 10,486 to 2,384, and the timed endpoints from
40,745 to 37,169, because the 3,573 reset pins that shift timed for recovery under the false path are
constant there now. The script's totals count the scan enable and scan input pins that the case
analysis reaches, which sign-off counts differently, so the two totals are not compared. Not checked
by the script: whether a maximum delay's value fits its crossing (sign-off's ``constrained`` and
``sdc`` checks judge the values), and paths that cross a constant other than the ones listed here.
