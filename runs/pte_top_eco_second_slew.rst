.. ============================================================================
.. pte_top_eco_second_slew.rst   Second slew round of the top's ECO
.. ============================================================================

=================================================
Second slew round of the top's ECO (run T19)
=================================================

:Stages: T18's first ECO round, then the second slew round, the threshold
         swap and the final stage, then sign-off with every check but lvs
:Start: ECO database of run T18 (views of partition run P20)
:Flow commit: 6b6a0c0
:Threads: 8

1. Cause
========

Runs T17 and T18 each ended with 5 slew pins over 320 ps at SS. The
pick step had read every one of those nets under its limit on the routed
database. The ECO places its cells into the database that the first
detailed route started from, and legalization then moves the cells that
they overlap. The incremental global route gives the nets of those moved
cells new paths. In T18 the pool return ``pool_return[7]`` grew from
15.8 fF to 26.1 fF of total capacitance between the pick's parasitics
and the final ones, and its four pool inputs reached 325.5 ps.

2. Fix
======

The ECO has a second round (commit 6b6a0c0). It extracts the first
round's routed top, lists the nets over 280 ps, and buffers them on the
first round's global route with the same placement rules. Its detailed
route then follows that global route everywhere but at the new buffers.
The ECO's slew settings moved to ``flow/pte_top/eco_settings.tcl``, so
that make no longer counts them into the clock tree's stamp.

T19 ran these stages by hand in a second work tree with the commands of
``flow/top.mk``. Its first round is T18's, whose stages match the new
flow's first round.

3. Results
==========

The second round listed 11 nets. Eight are far write nets between 280.8
and 305.5 ps, buffered where their M7 run ends above the south strip.
The others are ``pool_return[7]`` (325.5 ps, buffered in the south strip
on a path that crosses no partition), the input of a first-round buffer
on another pool return (305.6 ps, buffered beside its driver) and the
scan enable of ``u_station2``'s skid gate (320.7 ps). The global route
had no overflow. The detailed route ended with no marker after 30 passes
in 43 min 45 s, against 40 min for T18's ECO route. The threshold swap
changed 74 cells.

Sign-off, every check but lvs, with ``--record``::

    FAIL  electrical   13 of 14 items passed, 178 s
            fail pending/slew/*: nothing fails under the pending row
            pte_top:electrical:slew/*: remove the row
    PASS  slack        39 of 39 items passed, 178 s

No slew or capacitance item fails at any corner in either mode. The
worst slew is 291.3 ps at SS, at the input of the second round's first
buffer. The electrical check failed only on the pending row for the slew
pins, which the run no longer needs. The row was removed (commit
cda2cbe), and a run of the electrical check alone on T19 then passed::

    PASS  electrical   13 of 13 items passed, 74 s

The other 27 checks of the full run passed, among them slack (setup
0.0 ps at SS on a borrowing lockup latch, hold +7.8 ps at FF), ir
(1.78% VDD and 1.76% VSS), drc and mutants (28 of 30).

The table below compares T19 with T17 and T18.

==============================  ===========  ===========  ===========
Figure                          T17          T18          T19
==============================  ===========  ===========  ===========
ECO slew buffers, first round   94           285          285
ECO slew buffers, second round  none         none         11
slew pins over 320 ps at SS     5            5            0
worst slew at SS                330.5 ps     325.5 ps     291.3 ps
setup WNS at SS (flow)          0.0 ps       0.0 ps       0.0 ps
hold WNS at SS / FF (flow)      +27.2/+8.2   +26.3/+8.9   +25.6/+7.8
threshold swap                  81 cells     80 cells     74 cells
==============================  ===========  ===========  ===========

4. Not run or open
==================

* The top's lvs was not run on T19. It is a 'tool:' row.
* Idle power is over its limit on the ungated partition.
* ``make`` has not run the new ECO from the clock tree. By reasoning it
  repeats T17's tree and routes, since their inputs are unchanged apart
  from the moved settings and the thread count is pinned.
