#!/usr/bin/env python3

import glob
import os
import sys

folder, lib_dir = sys.argv[1:3]
libraries = []
for vt in ("LVT", "SLVT"):
    libraries += sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*")))
libraries = [name for name in libraries if "FAKE" not in name]
libraries += [os.path.join(lib_dir, f"fakeram_256x{width}.lib") for width in (128, 64)]
print("input_paths:")
print("  - ['golden/ixora_pru.v', 'golden/ixora_pru.v.boxes']")
print("  - ['candidate/ixora_pru.v', 'golden/ixora_pru.v.boxes']")
print("verilog_design1_top: 'ixora_pru'")
print("verilog_design2_top: 'ixora_pru'")
print("liberty_files: [%s]" % ", ".join(f"'{name}'" for name in libraries))
print("mode: replace")
print("golden_x: free")
print("coarse_cells: true")
print("clock: ['clk', 'tck']")
print("control_rule: off")
print("constants: {scan_en: 0, test_mode: 0}")
print("reset: {rst_n: 0, trst_n: 0}")
print("reset_cycles: 8")
print("hints: ['stages']")
print("budget_wall_s: 900")
print("report_json: 'report.json'")
