Bench of ERRORS[2] and the ring access timing, on the RTL of release 1.3
=========================================================================

Release 1.4 adds ``ERRORS[2]``, set by a hint that matched no live entry, and
states the ring node's access timing in Region snoop filter: interface,
section Control registers. The bench and its reference model were changed
first (Testbench of snoop_filter). The model sets bit 2 exactly as the
interface has it and checks every read of ``ERRORS``. ``test=hints`` gains
cases for a wrong transaction ID, core and epoch echo each alone, a hint to
an entry never taken, second hints one to three cycles after a freeing hint,
hints to marked entries (bit 1 only), a wrong echo to a marked entry, a hint
swept from 0 to 60 cycles across a clearing write and a read of ``ERRORS``,
and a mesh reset with bit 2 set. Every ring answer that meets the
interface's conditions is timed, and ``test=ring`` sends two and three
accesses back to back (306 answers timed, 17 of them behind another access).

On the RTL of release 1.3 the sign-off command's bench check
(``--only bench``) fails, as it must, since bit 2 reads 0:

::

   FAIL  bench        14 of 16 items passed, 70 s
     fail run/test=hints,cluster=17: BENCH FAIL: stopped after 51 errors
     fail run/test=mesh_reset,cluster=1: BENCH FAIL: 2 errors

   ERROR mesh cycle 5892: ERRORS.unmatched reads 0 after 1 dropped events
   ERROR mesh cycle 5892: ERRORS reads 00000002: bits 1 and 2 differ after one clear of both, with no hint dropped for a mark (read window 5831 to 5879)
   ERROR mesh cycle 5967: wrong transaction ID echo: ERRORS[2:1] reads 01, expected 11
   ERROR mesh cycle 10916: ERRORS.unmatched reads 0 after 29 dropped events

``test=mesh_reset`` fails because hints owed from before its resets find
their entries gone, which sets bit 2 (design review, finding W1). The other
ten runs pass on the release 1.3 RTL, ``test=ring`` with the new timing
checks among them.

Copies of the RTL with a fault, each run through all twelve runs:

==========================================  ======  ==========================================================
Copy                                        Caught  First failing line
==========================================  ======  ==========================================================
top mutant 92 (bridge skips its release)    yes     ``test=ring``: access answered in ring cycle 813 (r + 11),
                                                    expected 814 (r + 12), seven cycles after the answer of 807
bit 2 ignores the clear                     yes     ``test=hints``: right hint after a wrong echo reads 10,
                                                    expected 00
the clear wins over a new error for bit 2   yes     ``test=hints``: bits 1 and 2 differ after one clear of both
bit 2 set by marked hints too               yes     ``test=hints``: hint to a marked entry reads 11, expected 01
bit 2 not reset by the mesh reset           yes     ``test=hints``: after a mesh reset ``ERRORS`` reads 4
==========================================  ======  ==========================================================

The misses stand in ``signoff/pending`` until the RTL has the bit. The
twelve runs together take about 29 s.
