# Release 1.3's routed snoop_filter (release run of commit 78ff959), by category: items and SHA-256 of the sorted items, as scripts/compare_layouts.tcl reads them
outline 4 a6662da69d7fd726e001749e599bede7a866bff92819bb9991ac140b20276fe0
rows 1921 60a74ce59b8a3c629029318d94fc6b7a27baea5e3fb6f8dcafcf7fc1d2cb84d1
tracks 10 61be86a67be880a7363ce442b27592776d19f7e48a281e347d40ac5a1d9da8dc
ports 1160 d9e00134e663a9a3b1b3d707fec0efb8c47acdbb7f58f2f415d727b749e772c9
cells 24946 8c5488633eca2d41a38f8ea031d9ed42dd86a4a8821765f90465f8a54a721bd5
fill 575497 07adc1a081ca2199b48712d0c6e51f14b848a307dc72de8e7298032bfaeea39a
nets 26122 8ff57982316c2949e92bc3c000f79f2b07c742e6250ba16b6c9fb4604e744fe9
wires 26066 67ea7282391e52baa3eae9a0a3ec738226edfac0c496f2fba0b6afb3133e125a
special 315646 c40ca5b629aef232e31471a54dd907294a661bace9c3407e8e107a4783a8997a
