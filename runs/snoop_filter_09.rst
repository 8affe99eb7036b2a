snoop_filter 09 and S9: the top on the partition of the per-bank count table
==========================================================================

The partition of the per-bank count table (record core_filter_11) is
127.008 × 84.000 um, so the top follows at 360.000 × 180.000 um with the same
channels, strips and 2:1. Its first layout on that partition (run 09a) passed
the sign-off command's timing checks, but the project's flat report over both
levels, in the clean job of commit 54b399b, failed in every mode and corner:

::

   MISS skew clk_mesh            128.1 ps between sinks (171.6 with derates), at most 100
   FAIL flat func SS: skew clk_mesh
   MISS hold                     WNS -22.2 ps, TNS -935.8 ps
   FAIL flat func FF: hold, skew clk_mesh

Flat at SS the top's registers were clocked at 417 ps on average and the
partitions' at 470 ps. The clock stage balances the two from placement
estimates: it read the partition pins at 193 ps, where the routed extraction
gave 241 ps, and the partition view's mean arrival of 214 ps after an ideal
pin edge, where the real slew of the trunk gave 229 ps. The balance now
carries a 55 ps allowance on the partition side, which puts seven delay
buffers in front of the top's register tree in place of five. The failing
hold was on the west outputs, whose hold flat timing counts from the mean
arrival over the registers of both levels.

The next layouts found three more things, each now in the flow:

* Routing took up to 13 ps of hold from the L2 inputs into the partition pins
  (10 ps after the tree, 1.3 ps routed by the router's extraction, and
  -4.9 ps at sign-off). The tree stage now repairs hold to 18 ps, and the ECO
  repairs hold below 8 ps, to the flow's margin.
* A first ECO that repaired hold on the routed top put 823 buffers beside the
  partition pins, and the rerouted corridor took partition 2's
  ``l2_update_credit`` wire to 348 ps of slew at sign-off against 320. The ECO
  now holds slew 10% inside the limit and runs a second round on its own
  wires, as the partition's does.
* At FF the partitions' registers still come about 25 ps after the top's,
  which the balance at SS leaves, and flat hold on ``mesh_request_data[27]``
  read -0.1 ps. The flow holds the west outputs 25 ps later than the SDC
  does; flat hold at FF is now +7.3 ps.

The shift mode's timing of ``scan_en`` (record snoop_filter_scan_enable) is in
these runs too: the launch-side delay chain after the ``scan_en`` port buffer
holds chain 20, and the shift mode's worst hold at FF is +19.6 ps over every
endpoint.

S9 is the top's sign-off of run 09 with ``--record``, on the partition's run
S12. It left out the mutant and DRC checks, which the release run makes, and
everything it ran passed but the die-area goal and the partition's open
goal:

::

   fail core_filter: build/signoff/core_filter/report.json says OPEN [open: listed at the block's level]
   fail die_area_um2: 64800 (at most 62608) [open: ...]
   SIGNOFF PARTIAL snoop_filter (not signed off): 25 passed; open: levels, goals; not run: mutants, drc

================================  ==============  ===========
Figure                            S8 (release     S9
                                  1.0.1)
================================  ==============  ===========
die                               353.856 ×       360.000 ×
                                  176.928 um      180.000 um
synthesized cells                 16,336          16,301
placed cells                      25,163          27,307
hold delay cells                  4,255           6,332
cell area, routed                 3,551.8 um²     3,664.0 um²
setup WNS (SS)                    +55.3 ps        +44.4 ps
hold WNS (FF)                     +10.4 ps        +19.6 ps
static drop, VDD                  1.30%           1.30%
power (TT, workload run)          51.15 mW        52.82 mW
flat setup (SS), hold (FF)        +54.8, +6.5 ps  +30.9, +7.3 ps
flat clk_mesh skew (SS)           78.2 ps         78.5 ps
================================  ==============  ===========

The hold cells grew by 2,077, most on the scan links of the top's own chains
(589 to 2,142): the top's registers now clock later, and the tree stage keeps
18 ps of hold in hand. Taking them back would need the scan links checked
against the flat clock arrivals rather than the margin, which was not tried.
