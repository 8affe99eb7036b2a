# Release 1.3's routed core_filter (release run of commit 78ff959), by category: items and SHA-256 of the sorted items, as scripts/compare_layouts.tcl reads them
outline 4 bd23c706d6be319bd241c0bc1d74d48afe3deb27c08d649414b12e50c97f8c5a
rows 843 dabdf37f1eac0ab76b410d9a608de679cc5568a973d39ce98268465d28159c68
tracks 10 9e5d39442707cf7a992836c7e55c5e695d8a96ce2185081afc3173739bb0d536
ports 454 33641b67abf424711ced2cc74e999658161df3ac570e2ce024eadcd4a7ed7112
cells 23821 4bf16d519926cb4ee060e5ca39a25b02c9961ac4eb43603d2cfdc5efbbbac8a7
fill 162280 481d93abe4bb43f55fda03e75290b805dc53dafc17c8258910e00d19334b6416
nets 24091 fb36b45f73bd72cd4628b2793077cca5c0aa35104cf04fd480878d9a3e7a2391
wires 24055 bd0c647af7bc6d6b56c2840906fda33a7fd1e661247ac68ffaa9404217474b61
special 48834 88b07c2181158d5f1eb028af3404017c78a4a508a58228f28644f2b7a09dab97
