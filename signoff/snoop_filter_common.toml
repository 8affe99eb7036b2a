# snoop_filter top: settings that every configuration of the top shares
design = "designs/snoop_filter.json"

# The partition's own sign-off run, whose power each partition draws here
[vars]
partition_report = "build/signoff/core_filter/report.json"

# Broadcast table payload, with the project's model written from its LEF pins.
# Its Liberty charges about 4.3 mW a macro against the specified 0.6 mW that
# the limits add to each, so power and drop read a view without the macro's
# own power, written by make power_views-snoop_filter. Its timing arcs are
# the kit's.
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
lib = "build/flow/snoop_filter/power/fakeregfile_32x46.lib"

# The partition, hardened on its own; its LEF, GDS and Liberty views come from
# its own run, and its count table banks need their entry here too. The
# Liberty views carry no power, so each partition counts with the power of
# the partition's own run, its cells and its four banks.
[[macro]]
name = "core_filter"
lef = "build/views/core_filter.lef"
gds = "build/views/core_filter.gds"
lib = { slow = "build/views/core_filter_slow.lib", typical = "build/views/core_filter_typical.lib", fast = "build/views/core_filter_fast.lib" }
report = "$partition_report"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/snoop_filter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter_shift.sdc"]

# Reserved bits of the hint flit must be zero and are not read
[[allow]]
what = "unread_input"
names = ["mesh_hint_data[19]", "mesh_hint_data[20]", "mesh_hint_data[21]", "mesh_hint_data[22]", "mesh_hint_data[23]"]
reason = "mesh_hint_data[23:19] is reserved in the hint flit (Region snoop filter: interface, Hint)"

# Crossings between clk_mesh and clk_ring (Region snoop filter: specification,
# Clocks, resets and modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request", "u_register_bridge.acknowledge"]
reason = "the register bridge's four-phase handshake, each direction through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.held_address", "u_register_bridge.held_write", "u_register_bridge.held_write_data"]
reason = "the access is held by the ring side from the rise of request until acknowledge is seen, and the mesh side takes it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.held_read_data"]
reason = "the read data is held by the mesh side while acknowledge is high, and the ring node takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_mesh.u_sync.synchronized"]
reason = "the mesh side's reset state reaches the ring node through its own two-flop synchronizer, so that the ring node answers an access with an error while the mesh side is in reset"

# Asynchronous resets, each taken in by a two-flop synchronizer of its own
# domain. The shift mode leaves scan_en free, so its capture paths reach the
# synchronizers' first stages too.
[[crossing]]
scheme = "reset"
from = ["rst_mesh_n", "rst_ring_n"]
modes = ["func", "shift"]
reason = "asynchronous active-low resets, synchronized in their own domain and then used synchronously; in the shift mode, with scan_en free, the same synchronizers take them between shifts"

# Scan flops are swapped in after the floorplan and stitched after placement,
# so the functional netlist is compared with scan_en held low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow; the RTL ties scan_out low and leaves scan_in unread"

# Feed points
# The chip's bump map is not defined yet, so the block is fed as a chip
# integration team would bump it: 16 um pads on a 50 um grid, seven columns
# from x = 25 um and four rows from y = 13.5 um, VDD and VSS alternating in a
# checkerboard. The M9 straps run north to south, VDD at x = 7.5 + 5k um and
# VSS at x = 5 + 5k um, so every pad covers two or three straps of each net
# and joins those of its own. A pad joins a strap along its whole width, so each
# strap under a pad takes five points, 3 um apart.
[power]
sources.VDD = [
  ["M9", 22.5, 7.5], ["M9", 22.5, 10.5], ["M9", 22.5, 13.5], ["M9", 22.5, 16.5], ["M9", 22.5, 19.5], ["M9", 27.5, 7.5], ["M9", 27.5, 10.5], ["M9", 27.5, 13.5], ["M9", 27.5, 16.5], ["M9", 27.5, 19.5],
  ["M9", 122.5, 7.5], ["M9", 122.5, 10.5], ["M9", 122.5, 13.5], ["M9", 122.5, 16.5], ["M9", 122.5, 19.5], ["M9", 127.5, 7.5], ["M9", 127.5, 10.5], ["M9", 127.5, 13.5], ["M9", 127.5, 16.5], ["M9", 127.5, 19.5],
  ["M9", 222.5, 7.5], ["M9", 222.5, 10.5], ["M9", 222.5, 13.5], ["M9", 222.5, 16.5], ["M9", 222.5, 19.5], ["M9", 227.5, 7.5], ["M9", 227.5, 10.5], ["M9", 227.5, 13.5], ["M9", 227.5, 16.5], ["M9", 227.5, 19.5],
  ["M9", 322.5, 7.5], ["M9", 322.5, 10.5], ["M9", 322.5, 13.5], ["M9", 322.5, 16.5], ["M9", 322.5, 19.5], ["M9", 327.5, 7.5], ["M9", 327.5, 10.5], ["M9", 327.5, 13.5], ["M9", 327.5, 16.5], ["M9", 327.5, 19.5],
  ["M9", 72.5, 57.5], ["M9", 72.5, 60.5], ["M9", 72.5, 63.5], ["M9", 72.5, 66.5], ["M9", 72.5, 69.5], ["M9", 77.5, 57.5], ["M9", 77.5, 60.5], ["M9", 77.5, 63.5], ["M9", 77.5, 66.5], ["M9", 77.5, 69.5],
  ["M9", 172.5, 57.5], ["M9", 172.5, 60.5], ["M9", 172.5, 63.5], ["M9", 172.5, 66.5], ["M9", 172.5, 69.5], ["M9", 177.5, 57.5], ["M9", 177.5, 60.5], ["M9", 177.5, 63.5], ["M9", 177.5, 66.5], ["M9", 177.5, 69.5],
  ["M9", 272.5, 57.5], ["M9", 272.5, 60.5], ["M9", 272.5, 63.5], ["M9", 272.5, 66.5], ["M9", 272.5, 69.5], ["M9", 277.5, 57.5], ["M9", 277.5, 60.5], ["M9", 277.5, 63.5], ["M9", 277.5, 66.5], ["M9", 277.5, 69.5],
  ["M9", 22.5, 107.5], ["M9", 22.5, 110.5], ["M9", 22.5, 113.5], ["M9", 22.5, 116.5], ["M9", 22.5, 119.5], ["M9", 27.5, 107.5], ["M9", 27.5, 110.5], ["M9", 27.5, 113.5], ["M9", 27.5, 116.5], ["M9", 27.5, 119.5],
  ["M9", 122.5, 107.5], ["M9", 122.5, 110.5], ["M9", 122.5, 113.5], ["M9", 122.5, 116.5], ["M9", 122.5, 119.5], ["M9", 127.5, 107.5], ["M9", 127.5, 110.5], ["M9", 127.5, 113.5], ["M9", 127.5, 116.5], ["M9", 127.5, 119.5],
  ["M9", 222.5, 107.5], ["M9", 222.5, 110.5], ["M9", 222.5, 113.5], ["M9", 222.5, 116.5], ["M9", 222.5, 119.5], ["M9", 227.5, 107.5], ["M9", 227.5, 110.5], ["M9", 227.5, 113.5], ["M9", 227.5, 116.5], ["M9", 227.5, 119.5],
  ["M9", 322.5, 107.5], ["M9", 322.5, 110.5], ["M9", 322.5, 113.5], ["M9", 322.5, 116.5], ["M9", 322.5, 119.5], ["M9", 327.5, 107.5], ["M9", 327.5, 110.5], ["M9", 327.5, 113.5], ["M9", 327.5, 116.5], ["M9", 327.5, 119.5],
  ["M9", 72.5, 157.5], ["M9", 72.5, 160.5], ["M9", 72.5, 163.5], ["M9", 72.5, 166.5], ["M9", 72.5, 169.5], ["M9", 77.5, 157.5], ["M9", 77.5, 160.5], ["M9", 77.5, 163.5], ["M9", 77.5, 166.5], ["M9", 77.5, 169.5],
  ["M9", 172.5, 157.5], ["M9", 172.5, 160.5], ["M9", 172.5, 163.5], ["M9", 172.5, 166.5], ["M9", 172.5, 169.5], ["M9", 177.5, 157.5], ["M9", 177.5, 160.5], ["M9", 177.5, 163.5], ["M9", 177.5, 166.5], ["M9", 177.5, 169.5],
  ["M9", 272.5, 157.5], ["M9", 272.5, 160.5], ["M9", 272.5, 163.5], ["M9", 272.5, 166.5], ["M9", 272.5, 169.5], ["M9", 277.5, 157.5], ["M9", 277.5, 160.5], ["M9", 277.5, 163.5], ["M9", 277.5, 166.5], ["M9", 277.5, 169.5],
]
sources.VSS = [
  ["M9", 70.0, 7.5], ["M9", 70.0, 10.5], ["M9", 70.0, 13.5], ["M9", 70.0, 16.5], ["M9", 70.0, 19.5], ["M9", 75.0, 7.5], ["M9", 75.0, 10.5], ["M9", 75.0, 13.5], ["M9", 75.0, 16.5], ["M9", 75.0, 19.5], ["M9", 80.0, 7.5], ["M9", 80.0, 10.5], ["M9", 80.0, 13.5], ["M9", 80.0, 16.5], ["M9", 80.0, 19.5],
  ["M9", 170.0, 7.5], ["M9", 170.0, 10.5], ["M9", 170.0, 13.5], ["M9", 170.0, 16.5], ["M9", 170.0, 19.5], ["M9", 175.0, 7.5], ["M9", 175.0, 10.5], ["M9", 175.0, 13.5], ["M9", 175.0, 16.5], ["M9", 175.0, 19.5], ["M9", 180.0, 7.5], ["M9", 180.0, 10.5], ["M9", 180.0, 13.5], ["M9", 180.0, 16.5], ["M9", 180.0, 19.5],
  ["M9", 270.0, 7.5], ["M9", 270.0, 10.5], ["M9", 270.0, 13.5], ["M9", 270.0, 16.5], ["M9", 270.0, 19.5], ["M9", 275.0, 7.5], ["M9", 275.0, 10.5], ["M9", 275.0, 13.5], ["M9", 275.0, 16.5], ["M9", 275.0, 19.5], ["M9", 280.0, 7.5], ["M9", 280.0, 10.5], ["M9", 280.0, 13.5], ["M9", 280.0, 16.5], ["M9", 280.0, 19.5],
  ["M9", 20.0, 57.5], ["M9", 20.0, 60.5], ["M9", 20.0, 63.5], ["M9", 20.0, 66.5], ["M9", 20.0, 69.5], ["M9", 25.0, 57.5], ["M9", 25.0, 60.5], ["M9", 25.0, 63.5], ["M9", 25.0, 66.5], ["M9", 25.0, 69.5], ["M9", 30.0, 57.5], ["M9", 30.0, 60.5], ["M9", 30.0, 63.5], ["M9", 30.0, 66.5], ["M9", 30.0, 69.5],
  ["M9", 120.0, 57.5], ["M9", 120.0, 60.5], ["M9", 120.0, 63.5], ["M9", 120.0, 66.5], ["M9", 120.0, 69.5], ["M9", 125.0, 57.5], ["M9", 125.0, 60.5], ["M9", 125.0, 63.5], ["M9", 125.0, 66.5], ["M9", 125.0, 69.5], ["M9", 130.0, 57.5], ["M9", 130.0, 60.5], ["M9", 130.0, 63.5], ["M9", 130.0, 66.5], ["M9", 130.0, 69.5],
  ["M9", 220.0, 57.5], ["M9", 220.0, 60.5], ["M9", 220.0, 63.5], ["M9", 220.0, 66.5], ["M9", 220.0, 69.5], ["M9", 225.0, 57.5], ["M9", 225.0, 60.5], ["M9", 225.0, 63.5], ["M9", 225.0, 66.5], ["M9", 225.0, 69.5], ["M9", 230.0, 57.5], ["M9", 230.0, 60.5], ["M9", 230.0, 63.5], ["M9", 230.0, 66.5], ["M9", 230.0, 69.5],
  ["M9", 320.0, 57.5], ["M9", 320.0, 60.5], ["M9", 320.0, 63.5], ["M9", 320.0, 66.5], ["M9", 320.0, 69.5], ["M9", 325.0, 57.5], ["M9", 325.0, 60.5], ["M9", 325.0, 63.5], ["M9", 325.0, 66.5], ["M9", 325.0, 69.5], ["M9", 330.0, 57.5], ["M9", 330.0, 60.5], ["M9", 330.0, 63.5], ["M9", 330.0, 66.5], ["M9", 330.0, 69.5],
  ["M9", 70.0, 107.5], ["M9", 70.0, 110.5], ["M9", 70.0, 113.5], ["M9", 70.0, 116.5], ["M9", 70.0, 119.5], ["M9", 75.0, 107.5], ["M9", 75.0, 110.5], ["M9", 75.0, 113.5], ["M9", 75.0, 116.5], ["M9", 75.0, 119.5], ["M9", 80.0, 107.5], ["M9", 80.0, 110.5], ["M9", 80.0, 113.5], ["M9", 80.0, 116.5], ["M9", 80.0, 119.5],
  ["M9", 170.0, 107.5], ["M9", 170.0, 110.5], ["M9", 170.0, 113.5], ["M9", 170.0, 116.5], ["M9", 170.0, 119.5], ["M9", 175.0, 107.5], ["M9", 175.0, 110.5], ["M9", 175.0, 113.5], ["M9", 175.0, 116.5], ["M9", 175.0, 119.5], ["M9", 180.0, 107.5], ["M9", 180.0, 110.5], ["M9", 180.0, 113.5], ["M9", 180.0, 116.5], ["M9", 180.0, 119.5],
  ["M9", 270.0, 107.5], ["M9", 270.0, 110.5], ["M9", 270.0, 113.5], ["M9", 270.0, 116.5], ["M9", 270.0, 119.5], ["M9", 275.0, 107.5], ["M9", 275.0, 110.5], ["M9", 275.0, 113.5], ["M9", 275.0, 116.5], ["M9", 275.0, 119.5], ["M9", 280.0, 107.5], ["M9", 280.0, 110.5], ["M9", 280.0, 113.5], ["M9", 280.0, 116.5], ["M9", 280.0, 119.5],
  ["M9", 20.0, 157.5], ["M9", 20.0, 160.5], ["M9", 20.0, 163.5], ["M9", 20.0, 166.5], ["M9", 20.0, 169.5], ["M9", 25.0, 157.5], ["M9", 25.0, 160.5], ["M9", 25.0, 163.5], ["M9", 25.0, 166.5], ["M9", 25.0, 169.5], ["M9", 30.0, 157.5], ["M9", 30.0, 160.5], ["M9", 30.0, 163.5], ["M9", 30.0, 166.5], ["M9", 30.0, 169.5],
  ["M9", 120.0, 157.5], ["M9", 120.0, 160.5], ["M9", 120.0, 163.5], ["M9", 120.0, 166.5], ["M9", 120.0, 169.5], ["M9", 125.0, 157.5], ["M9", 125.0, 160.5], ["M9", 125.0, 163.5], ["M9", 125.0, 166.5], ["M9", 125.0, 169.5], ["M9", 130.0, 157.5], ["M9", 130.0, 160.5], ["M9", 130.0, 163.5], ["M9", 130.0, 166.5], ["M9", 130.0, 169.5],
  ["M9", 220.0, 157.5], ["M9", 220.0, 160.5], ["M9", 220.0, 163.5], ["M9", 220.0, 166.5], ["M9", 220.0, 169.5], ["M9", 225.0, 157.5], ["M9", 225.0, 160.5], ["M9", 225.0, 163.5], ["M9", 225.0, 166.5], ["M9", 225.0, 169.5], ["M9", 230.0, 157.5], ["M9", 230.0, 160.5], ["M9", 230.0, 163.5], ["M9", 230.0, 166.5], ["M9", 230.0, 169.5],
  ["M9", 320.0, 157.5], ["M9", 320.0, 160.5], ["M9", 320.0, 163.5], ["M9", 320.0, 166.5], ["M9", 320.0, 169.5], ["M9", 325.0, 157.5], ["M9", 325.0, 160.5], ["M9", 325.0, 163.5], ["M9", 325.0, 166.5], ["M9", 325.0, 169.5], ["M9", 330.0, 157.5], ["M9", 330.0, 160.5], ["M9", 330.0, 163.5], ["M9", 330.0, 166.5], ["M9", 330.0, 169.5],
]
