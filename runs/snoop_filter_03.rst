snoop_filter 03: a delay cell that the router could not reach cleanly
======================================================================

With the new ports and clock, the router left two markers in each of four
trials, always in the rows of hold buffers around the ring node:

::

   violation type: Corner Spacing
       srcs: net:net4692
       bbox = (18.3070, 172.4240) - (18.3240, 172.4310) on Layer M1

Every marker sat at input A of an ``HB4xp67`` driven by the next cell of its
chain. That pin has a stub 18 nm under an M2 track, unlike ``HB1xp67`` to
``HB3xp67``, and where the M2 tracks over the pin are taken by the chains
beside it the router puts its via next to the stub, whose metal then breaks
the corner spacing to the pin's own shape. All four markers seen were on
cells at an even site, where the pin meets the M1 grid at that phase. clk_ring
has 300 ps of hold uncertainty, so the ring node's paths carry chains of
these cells, and a few of the thousand or so at that phase end in such rows.

We tried three mends on the routed database: two more free sites around the
reported cells (the same marker came back), moving them one site, and
mirroring them in place (both left open pins after rerouting in the crowded
rows). None was kept. The flow now leaves ``HB4xp67`` out of the delay cells
that hold repair may use, and keeps the other three.

===========================  ===========  ===========
Figure                       run 02       run 03
===========================  ===========  ===========
router markers               2            0
delay cells (HB*xp67)        4,919        about 6,800
cell area (um²)              3,578.7      3,659.2
final setup WNS (SS)         +49.6 ps     +65.8 ps
final hold WNS (FF)          +10.9 ps     +9.2 ps
===========================  ===========  ===========

A padding of three sites on every delay cell, tried first, also left two
markers.
