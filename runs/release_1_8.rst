===============
Release 1.8 run
===============

Release 1.8 settles the stop that a bench phase met in release 1.7, brings
the sign-off's mutant score back to 29 of 30, and takes release 1.7's open
layout targets at their causes. The pins and outline are release 1.4's, and
the layout is a full-layer revision. The RTL changes in one term: a
finished sensor read's answer now hands the turn to a waiting invalidate
answer, as the specification states, which a new phase of the bench found.

Runs named here:

- **R1.7**, **F1.7**, **C1.7**: release 1.7's release runs (runs, Release
  1.7 run).
- **B1** to **B9** (clock tree) and **P1** to **P6** (placement and route
  stage): trial builds at 4 threads on release 1.7's RTL with the bench of
  af58ae0, each ``make final`` into a folder of its own, judged with
  ``signoff run --only`` on the timing, electrical, power, drop and clock
  groups and the own checks. P1 to P6 are the builds called B1 to B6 in the
  placement work below.
- **I1** to **I3**: integrated builds of the release 1.8 sources. I3 is
  ``make final TOOL_THREADS=8`` of the release sources, judged with
  ``signoff run --only slack,electrical,power,ir`` and the own checks.
- **M1.8**: ``signoff run --only lock,design,bench,mutants`` on the bench of
  af58ae0 and release 1.7's RTL.

The stall
=========

Release 1.7's record lists a phase that walked the write released by an
invalidate over the overlap entries and stopped partway. Its source was not
kept, but its simulator binary was, so we ran it again with the bench's
transfer trace (``+trace``) and read the last 3,000 cycles.

The phase held the low entries with one-sector writes, holding back both
their data and their completions, and sent all of them again for each
target entry. At entry 23 (the released write's descriptor names entry 23)
it released 23 writes whose data had not been sent: 18 held writes in
entries 0 to 17, the three hits that pin the set, the write to the fifth
extent and the released write. The transfer trace from the release on:

.. code-block:: text

  81893 response 6040800000000001          invalidate 0408 answered, bit 0 = 1
  81900 map response ...d94412d2...         fill of the fifth extent
  81903 map response ...2a5de8d2...         fill of the released write 0409
  81913 descriptor d70409042a5de8d2...      0409 handed over in entry 23
  81919 beat in 03f20000                    first beat of the first held write
  84785 map request 80000000d94412d2...     last write-through
  84874 beat out 0409007f                   last beat of 0409
  BENCH FAIL cycle 84918: not quiet after 3000 cycles: 1 commands open,
    0 queued, 0 beats to send, 0 writes at the engine, 1 completions,
    0 map responses, 0 responses

From 81913 to 84874 the 2,944 beats of the 23 writes crossed the block,
and ``eng_data`` was idle in 17 of those 2,961 cycles. Completions and
their write-throughs followed every 100 to 190 cycles. At cycle 84918 the
state was:

=========================== ==================================================
Item                        State
=========================== ==================================================
overlap entries             one occupied: entry 23, write 0409, descriptor
                            handed over and every beat sent, so waiting for
                            its completion
staging buffer              empty (the last slot was freed with beat 127)
answer slots                empty (invalidate 0408 answered at 81893)
map request queue           empty (the last write-through left at 84785)
host command, data, answers idle; the bench was waiting for the block to be
                            quiet, with nothing left to send
map request and response    idle, nothing outstanding
engine descriptor and data  idle, every descriptor and beat taken
engine completion           the model held the completion of 0409, drawn at
                            1 to 100 cycles after its last beat (84874), so
                            due by 84974
=========================== ==================================================

The block waited for the engine's completion of its last write and for
nothing else, and the interface lets it (What each neighbour must do). The
stop was the phase's own limit: 3,000 cycles for 2,944 beats and a
completion. The entry states come from the ports and the bench's own
counts, because that binary has no waveform.

The phase was written again from the record's description before anything
else changed (af58ae0). It builds the held writes up one at a time, holds
back only their completions, and reads the released write's entry from its
descriptor. It reached every entry from 5 to 34, and entries 0 to 4 by
freeing a low entry between the invalidate and the released write, and it
passed at the first run. The verdict is that the bench held back what the
block may wait for, and no RTL changed. The interface now states what the
block waits for when held completions are released together (Where
requests meet), and the bench notes say why the first version stopped.

Predictions
===========

Written from I3 before the release runs. The release commit differs from
I3's sources in documents and a comment of the flow settings, so the
release build should give I3's routed DEF (SHA-256 be504e305329d991...).

======================================= ===================================================
Item                                    Prediction
======================================= ===================================================
RTL change (answer turn)                one OR term on the turn flag's clear; flat synthesis
                                        gives 51,680 cells and 24,891.0 um2 with the macros
                                        against 51,764 and 24,900.6 for release 1.7's RTL,
                                        a difference that is the mapper's and not the term's;
                                        no power change (the flag's register is one flop)
standard-cell area                      10,627 um2 (I3), limit 10,650 um2
power at TT, workload, 1.0 GHz          93.2 mW (I3), limit 93.92 mW
hold buffers                            1,101 (861 / 144 / 96, I3), limit 1,400
overflow, trial / after the tree        0 / 24 (I3); the after-tree target of 20 stays open
SRAM clocks within 10 ps at SS          20 of 20 (I3: worst 9.1 ps, early)
register clock-pin slew at TT           about 25 ps (B7: 25.1 ps), target 30 ps
port skew, own check / sign-off         19.9 ps (I3) / about 20.4 ps (B3, B7); the
                                        sign-off's target of 19.2 ps stays open
SLVT share                              4.45% (I3)
setup at SS, 1.0 / 1.1 GHz              +0.117 ns (I3) / +0.02 to +0.05 ns (P5 +0.028,
                                        B7 +0.049)
hold at FF / TT                         +0.005 / +0.015 ns (I3)
static IR drop, VDD / VSS               0.83% / 0.78% (I3)
sign-off mutants                        29 of 30 (M1.8), control 20 of 20
======================================= ===================================================
