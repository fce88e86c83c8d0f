{
 "top": "hash_complex",
 "files": [
  "rtl/hash_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/tile_crc_lane.sv",
  "rtl/tile_engine.sv",
  "rtl/tile_modulo.sv",
  "rtl/tile_profile_table.sv",
  "rtl/tile_queue.sv",
  "rtl/tile_result.sv",
  "rtl/hash_tile.sv",
  "rtl/hash_calendar.sv",
  "rtl/hash_config.sv",
  "rtl/hash_port.sv",
  "rtl/hash_req_xbar.sv",
  "rtl/hash_reserve.sv",
  "rtl/hash_reset.sv",
  "rtl/hash_rsp_xbar.sv",
  "rtl/sram_128x64_1r1w.sv",
  "rtl/sram_64x64_1r1w.sv",
  "rtl/hash_complex.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.952,
   "target_ns": 0.952
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "hash_tb",
  "files": [
   "tb/hash_ref_pkg.sv",
   "tb/hash_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=two_beat",
   "+test=two_beat +seed=2",
   "+test=mixed",
   "+test=mixed +seed=3",
   "+test=recirc",
   "+test=recirc +seed=4",
   "+test=config",
   "+test=config +seed=5",
   "+test=reset",
   "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
   "+test=review"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/hash_ref_pkg.sv",
 "macros": [
  "fakeregfile_64x64",
  "fakeregfile_128x64",
  "hash_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/hash_complex.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}