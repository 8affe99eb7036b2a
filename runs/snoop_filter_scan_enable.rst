snoop_filter scan enable: scan_en timed in the shift mode
=========================================================

The functional constraints of both levels held ``scan_en`` at 0 and the shift
constraints held it at 1, so the delay of its buffer tree into the scan flops
and clock gates was timed in no mode. The shift constraints now leave the pin
free, with the 4 ns budget against ``clk_mesh`` that every pin of that mode
has (4.25 ns at the partition). At the top, chain 20 is clocked by
``clk_ring``, so its flops take the pin's earliest change against
``clk_ring`` for hold, and its latest change is bounded to one shift period
with ``set_max_delay -from [get_ports scan_en] -to [get_clocks clk_ring]``
and ``-ignore_clock_latency``, as the resets are.

The timing-only sign-off runs below (``signoff run --only`` the timing
checks, marked T in the table of runs) used the layouts of release 1.0.1,
partition run 10 and top run 08, with the new constraints. The same checks on
the same layouts with the old constraints found no path from ``scan_en`` in
either mode. The functional mode is unchanged, and every other path of the
shift mode keeps its slack.

Worst slack of the paths from ``scan_en`` in the shift mode, in ps. The top
times the partitions through their views, and the ``clk_ring`` setup column
is the 10 ns bound.

============  ========  ========  ========  ========  =======  =======  =======
Level         Capture   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
============  ========  ========  ========  ========  =======  =======  =======
core_filter   clk_mesh  5205.9    5358.4    5442.3    45.4     34.9     24.1
snoop_filter  clk_mesh  4770.9    5133.1    5334.5    35.0     34.1     30.6
snoop_filter  clk_ring  5307.2    5510.2    5620.9    -209.3   -226.1   -239.8
============  ========  ========  ========  ========  =======  =======  =======

The partition times 4,263 endpoints from ``scan_en`` and the top 4,104. The
flat clock report over both levels gives the same ``clk_ring`` figures within
0.1 ps, and flat the partitions' flops keep 227 ps of hold slack from
``scan_en`` at FF. The top fails slack in the shift mode at every corner:

::

   fail hold/shift/FF: -0.23981 ns (at least 0), scan_en to u_ring_node.own_data[14]$_DFFE_PP_/SE;
        205 of 13299 endpoints miss, by 47.63 ns in all

The 205 endpoints are the SE pins of chain 20, every ``clk_ring`` flop of the
top. The worst path at FF, shortened from the timer's report, in ps:

::

   Startpoint: scan_en (input port clocked by clk_ring)
   Endpoint: u_ring_node.own_data[14]$_DFFE_PP_ (clocked by clk_ring)
     54.7    u_ring_node.buffer[25]$_DFFE_PP_/CLK, reference register
     63.2  v scan_en (in)
     69.1  ^ rebuffer3006/Y (INVx4_ASAP7_75t_SL)
     73.1  v rebuffer4082/Y (INVx6_ASAP7_75t_SL)
     87.6  ^ rebuffer4083/Y (INVx8_ASAP7_75t_SL)
    107.6  v rebuffer3007/Y (INVx8_ASAP7_75t_SL)
    129.5  v rebuffer2998/Y (BUFx10_ASAP7_75t_R)
    132.7  v u_ring_node.own_data[14]$_DFFE_PP_/SE    data arrival
     66.0  ^ u_ring_node.own_data[14]$_DFFE_PP_/CLK   clock arrival
    366.0    clock uncertainty 300.0
    372.5    library hold time 6.4, data required
   -239.8    slack (VIOLATED)

The change leaves the pin at the reference register's clock, 54.7 ps, and
reaches SE 67 ps after the flop's own clock, where the check asks for 306 ps.
The layout flow reads the functional constraints with ``scan_en`` left free,
so its hold repair saw the pin against ``clk_mesh`` alone. Into ``clk_ring``
that is a crossing whose hold is not checked, so no repair ever delayed the
tree's branch to chain 20. The 205 SE pins hang on 13 leaf nets of the tree,
and six of them also feed other loads.

Two earlier forms of the constraint failed sign-off's own checks on the same
layout. False paths across the clocks through the port left the crossings
into chain 20 and out of it without a bound (``constrained``). A budget
against both clocks with ``set_max_delay -through`` the port's first load
passed ``constrained``, but ``exceptions`` found that the two bounds matched
no path. The form used now first failed the early check on the top's
synthesized netlist, where ``scan_en`` reaches no ``clk_ring`` flop before
the scan flops are swapped in, so the bound matched no path. The SDC now sets
it only where chain 20's SE pins exist, and the early checks of both levels
pass.

Fix in the flow
---------------

The top's flow now gives ``scan_en`` the same earliest arrival against
``clk_ring`` as the shift mode, and bounds its latest change into
``clk_ring`` by one shift period, after the SDC of each stage. The multicycle
that relaxes its setup to the shift period now applies to ``clk_mesh``
captures only. The clock stage's launch-side hold delay takes the buffered
``scan_en`` port as it takes the ring inputs, so one chain of ``HB3xp67``
cells after the port buffer serves every late branch. A first try left the
multicycle on every capture clock and the ``clk_ring`` bound out; the crossing
bound of 1,250 ps then applied, the hold repair could not take the setup
slack (``RSZ-9487``) and the top ended at -273 ps of hold.

With the fix, the sign-off run of the top on the partition of run 11b (record
core_filter_11) read the shift mode's worst hold at +14.8 ps at FF over every
endpoint, ``scan_en``'s included, and its ``crossings`` check found the two
reset synchronizers' first stages reachable in the shift mode too, now that
``scan_en`` is free there. The reset entry of the top's configuration now
names both modes. The figures of the final layouts are in record
snoop_filter_09.

The views' log line now gives the setup and hold WNS with ``scan_en`` at 0,
which is what the functional check of the model judges, and the paths from
``scan_en`` at the functional clock apart, saying that they are signed off in
the shift mode:

::

   views: build/views/snoop_filter_slow.lib, setup WNS 56.4 ps, hold WNS 43.2 ps with scan_en at 0;
          paths from scan_en at the functional clock (signed off in the shift mode) setup -1053.3 ps, hold 86.4 ps
