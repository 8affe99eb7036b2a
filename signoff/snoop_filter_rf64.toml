# snoop_filter top of the 64-row derivative, with four core_filter partitions
include = ["signoff/snoop_filter_rf64.limits.toml", "signoff/snoop_filter_rf64_feed.toml"]
design = "designs/snoop_filter_rf64.json"

[files]
synth = "build/rf64/synth/snoop_filter/synth.v"
def = "build/rf64/flow/snoop_filter/6_final.def"
gds = "build/rf64/flow/snoop_filter/6_final.gds"

# The partition's own sign-off run, whose power each partition draws here
[vars]
partition_report = "build/signoff/core_filter_rf64/report.json"

# Broadcast table payload, with the project's model written from its LEF pins.
# Its Liberty charges about 4.3 mW a macro against the specified 0.6 mW that
# the limits add to each, so power and drop read a view without the macro's
# own power, written by make power_views-snoop_filter VARIANT=rf64. Its timing arcs are
# the kit's.
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
lib = "build/rf64/flow/snoop_filter/power/fakeregfile_32x46.lib"

# The partition, hardened on its own; its LEF, GDS and Liberty views come from
# its own run, and its count table banks need their entry here too. The
# Liberty views carry no power, so each partition counts with the power of
# the partition's own run, its cells and its four banks.
[[macro]]
name = "core_filter"
lef = "build/rf64/views/core_filter.lef"
gds = "build/rf64/views/core_filter.gds"
lib = { slow = "build/rf64/views/core_filter_slow.lib", typical = "build/rf64/views/core_filter_typical.lib", fast = "build/rf64/views/core_filter_fast.lib" }
report = "$partition_report"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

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
