--- a/Makefile
+++ b/Makefile
@@ -21,8 +21,10 @@
 SETUP     := flow/setup.tcl $(SETTINGS) $(SDC_FILES)
 
 .PHONY: all synth floorplan place picture check-floorplan check-floorplan-selftest \
-        ci-flow ci model-test bench-units bench-units-selftest signoff-ci signoff-early \
-        signoff-full signoff signoff-release1 clean FORCE
+        ci-flow ci model-test bench-units bench-units-selftest bench-four-state \
+        bench-units-four-state bench-release-selftest interp-reset interp-reset-verilator \
+        interp-reset-selftest \
+        signoff-ci signoff-early signoff-full signoff signoff-release1 clean FORCE
 
 all: place picture check-floorplan
 
@@ -217,13 +219,54 @@
 # Each planted fault must fail a run of the bench (exit code 1), not keep it
 # from running (2)
 bench-units-selftest:
-	@for fault in p0_extra_read row_gate_open range_unchecked; do \
+	@for fault in p0_extra_read row_gate_open range_unchecked row_early; do \
 	    python3 tests/bench_units.py --sim "$(SIM) $(SIM_BENCH_FLAGS)" \
 	        --work $(BUILD_DIR)/bench_units_$$fault --plant $$fault; status=$$?; \
 	    if [ $$status -ne 1 ]; then echo "bench with $$fault planted ended with $$status, not 1"; exit 1; fi; \
 	done
 	@echo "bench fails on every planted fault, as it must"
 
+# The bench of design.json and the bench with the unit checks, in four states
+bench-four-state:
+	python3 tests/bench_units.py --plain --sim "$(SIM) $(SIM_FOUR_STATE_FLAGS)" \
+	    --work $(BUILD_DIR)/bench_four_state
+
+bench-units-four-state:
+	python3 tests/bench_units.py --sim "$(SIM) $(SIM_FOUR_STATE_FLAGS)" \
+	    --work $(BUILD_DIR)/bench_units_four_state
+
+# The four-state bench must fail (exit code 1) on the RTL of release 1.0,
+# whose row address has no reset. RELEASE_ROOT names a project folder that
+# holds it.
+bench-release-selftest:
+	@test -f "$(RELEASE_ROOT)/rtl/interp.v" || { echo "RELEASE_ROOT holds no rtl/interp.v"; exit 1; }
+	@python3 tests/bench_units.py --sim "$(SIM) $(SIM_FOUR_STATE_FLAGS)" --rtl-from $(RELEASE_ROOT) \
+	    --work $(BUILD_DIR)/bench_units_release; status=$$?; \
+	if [ $$status -ne 1 ]; then echo "bench on the RTL of $(RELEASE_ROOT) ended with $$status, not 1"; exit 1; fi
+	@echo "four-state bench fails on the RTL of $(RELEASE_ROOT), as it must"
+
+# Rows of the first block after a reset, in the interpolator alone
+interp-reset:
+	python3 tests/reset/interp_reset.py --sim "$(SIM) $(SIM_FOUR_STATE_FLAGS)" --work $(BUILD_DIR)/interp_reset
+
+# The same case in Verilator, where no value is unknown
+interp-reset-verilator:
+	python3 tests/reset/interp_reset.py --sim verilator --work $(BUILD_DIR)/interp_reset_verilator
+
+# Each planted fault must fail the case (exit code 1). The row address reset
+# to row 0 runs twice, the second time with the window full at offset 0,
+# where only the first row's latency shows it.
+INTERP_RESET_FAULTS := reset_row_low reset_row_low,--offset,0,--case,window_full \
+                       blk_slot_unreset out_reserve_unreset
+
+interp-reset-selftest:
+	@for fault in $(INTERP_RESET_FAULTS); do \
+	    python3 tests/reset/interp_reset.py --sim "$(SIM) $(SIM_FOUR_STATE_FLAGS)" \
+	        --work $(BUILD_DIR)/interp_reset_$${fault//[,-]/} --plant $${fault//,/ }; status=$$?; \
+	    if [ $$status -ne 1 ]; then echo "reset case with $${fault//,/ } planted ended with $$status, not 1"; exit 1; fi; \
+	done
+	@echo "reset case fails on every planted fault, as it must"
+
 signoff-ci:
 	@mkdir -p $(LOGS)
 	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI) -j $(SIGNOFF_JOBS) --out build/signoff-ci \
--- a/design.json
+++ b/design.json
@@ -44,7 +44,7 @@
       "+test=zero_gap +case=workload",
       "+test=long_latency +case=workload",
       "+test=backpressure +case=workload",
-      "+test=core_reset +case=workload",
+      "+test=core_reset +case=workload +early_rows",
       "+test=ring_reset +case=workload",
       "+test=ctrl +case=ctrl",
       "+test=tags +case=workload",
--- a/rtl/interp.v
+++ b/rtl/interp.v
@@ -51,6 +51,7 @@
     localparam [4:0]  FIRST_OUT   = 5'd7;
     localparam [4:0]  LAST_ROW    = 5'd22;
     localparam [16:0] H_OFFSET    = 17'h18000;
+    localparam [4:0]  RESET_ROW   = 5'd31;
 
     // ------------------------------------------------------------------------
     // Filter terms
@@ -183,12 +184,21 @@
 
     // Block fields
     always @(posedge clk) begin
-        if (start) begin
-            frac        <= blk_frac;
+        if (start)
+            frac <= blk_frac;
+    end
+
+    // Row address
+    // The reset value lies above every window row, so the first arrival
+    // compare after a reset fails and the first row waits for a compare
+    // against its own address.
+    always @(posedge clk) begin
+        if (!rst_n)
+            row_address <= RESET_ROW;
+        else if (start)
             row_address <= {2'd0, blk_off_y};
-        end else if (take_slot) begin
+        else if (take_slot)
             row_address <= row_address + 5'd1;
-        end
     end
 
     // Row arrival, registered
--- a/signoff/lovech_bpu.toml
+++ b/signoff/lovech_bpu.toml
@@ -96,7 +96,9 @@
 # The top-level bench stays at the ports, as the netlist simulations run it.
 # This second build of it binds a check of the P0 reads, which no output
 # shows, to the P0 banks' macro pins, the only nets inside the design that
-# keep their names in the mutant runs.
+# keep their names in the mutant runs. It also binds a row arrival check
+# into interp. The flat design of the mutant runs holds no interp, so of the
+# sign-off runs only the coverage runs make that check.
 [[extra_bench]]
 top = "tb_lovech_bpu"
 files = ["rtl/models/fakeram7_128x64.v", "rtl/models/fakeregfile_128x64.v", "rtl/models/fakeram7_64x256.v",
@@ -104,7 +106,7 @@
 timescale = "1ns/1ps"
 plusargs = ["+test=workload +case=workload",
             "+test=backpressure +case=workload",
-            "+test=core_reset +case=workload",
+            "+test=core_reset +case=workload +early_rows",
             "+test=extremes +case=extremes +then=range"]
 
 # ----------------------------------------------------------------------------
--- a/tests/bench_units.py
+++ b/tests/bench_units.py
@@ -35,6 +35,15 @@
     "range_unchecked": ("rtl/matcher.v",
                         "x_fits <= x_biased <= HIGHEST;",
                         "x_fits <= 1'b1;"),
+    "row_early": ("rtl/interp.v",
+                  "row_arrived <= (rows_avail > row_address);",
+                  "row_arrived <= (rows_avail >= row_address);"),
+    # Not caught at the top, where list 0 starts at row 0 with no row
+    # written and list 1 only once its whole window is written. The
+    # interpolator's own reset case catches it.
+    "reset_row_low": ("rtl/interp.v",
+                      "RESET_ROW   = 5'd31;",
+                      "RESET_ROW   = 5'd0;"),
 }
 
 
@@ -52,14 +61,25 @@
     stop(f"no extra bench of {os.path.relpath(CONFIG, ROOT)} holds {CHECKS}")
 
 
-def design_files():
+def design():
     with open(os.path.join(ROOT, "design.json")) as handle:
-        return json.load(handle)["files"]
+        return json.load(handle)
+
+
+def design_files():
+    return design()["files"]
+
+
+def plain_bench():
+    bench = design()["bench"]
+    if not bench or not bench.get("plusargs"):
+        stop("design.json has no bench runs")
+    return bench
 
 
-def planted_copy(name, work):
+def planted_copy(name, root, work):
     path, old, new = PLANTS[name]
-    with open(os.path.join(ROOT, path)) as handle:
+    with open(os.path.join(root, path)) as handle:
         text = handle.read()
     if text.count(old) != 1:
         stop(f"{path} no longer holds '{old}' once")
@@ -70,7 +90,7 @@
     return path, copy
 
 
-def judge(log, returncode):
+def judge(log, returncode, plain):
     # The bench's verdict, and the summaries that show every check ran
     with open(log) as handle:
         text = handle.read()
@@ -78,15 +98,20 @@
     verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.MULTILINE)
     banks = re.findall(r"u_bank_check: (\d+) P0 blocks read, (\d+) reads", text)
     gates = re.findall(r"u_gate_check: (\d+) row register edges, (\d+) line buffer edges", text)
+    arrivals = re.findall(r"u_arrival_check: (\d+) rows issued", text)
     if not verdicts:
         return BROKEN, f"no BENCH line, exit code {returncode}"
     if verdicts[-1] == "FAIL" or errors or returncode != 0:
         return FAILED, errors[0] if errors else f"BENCH {verdicts[-1]}, exit code {returncode}"
-    if len(banks) != 2 or len(gates) != 2:
-        return BROKEN, f"{len(banks)} P0 bank and {len(gates)} clock gate summaries, expected 2 of each"
+    if plain:
+        return 0, "BENCH PASS"
+    if len(banks) != 2 or len(gates) != 2 or len(arrivals) != 2:
+        return BROKEN, (f"{len(banks)} P0 bank, {len(gates)} clock gate and {len(arrivals)} row arrival "
+                        "summaries, expected 2 of each")
     reads = ", ".join(f"{blocks} blocks in {count} reads" for blocks, count in banks)
     edges = ", ".join(f"{row} row and {line} line edges" for row, line in gates)
-    return 0, f"P0 banks {reads}; interpolators {edges}"
+    issues = " and ".join(arrivals)
+    return 0, f"P0 banks {reads}; interpolators {edges}; {issues} rows issued after arrival"
 
 
 def main():
@@ -94,19 +119,26 @@
     parser.add_argument("--sim", required=True, help="simulator command that takes -f and --top")
     parser.add_argument("--work", required=True)
     parser.add_argument("--plant", choices=sorted(PLANTS))
+    parser.add_argument("--plain", action="store_true", help="the bench of design.json, with no checks bound")
+    parser.add_argument("--rtl-from", help="project folder whose RTL files replace this project's")
     parser.add_argument("--timeout", type=int, default=300)
     args = parser.parse_args()
     args.work = os.path.abspath(args.work)
     os.makedirs(args.work, exist_ok=True)
 
-    bench = unit_bench()
-    files = [os.path.join(ROOT, path) for path in design_files() + bench["files"] + [GATE_CHECKS]]
+    bench = plain_bench() if args.plain else unit_bench()
+    rtl_root = os.path.abspath(args.rtl_from) if args.rtl_from else ROOT
+    checks = [] if args.plain else [GATE_CHECKS]
+    files = ([os.path.join(rtl_root, path) for path in design_files()]
+             + [os.path.join(ROOT, path) for path in bench["files"] + checks])
     missing = [path for path in files if not os.path.isfile(path)]
     if missing:
         stop(f"missing sources: {', '.join(missing)}")
+    if args.rtl_from:
+        print(f"RTL taken from {rtl_root}")
     if args.plant:
-        path, copy = planted_copy(args.plant, args.work)
-        files[files.index(os.path.join(ROOT, path))] = copy
+        path, copy = planted_copy(args.plant, rtl_root, args.work)
+        files[files.index(os.path.join(rtl_root, path))] = copy
 
     file_list = os.path.join(args.work, "files.f")
     with open(file_list, "w") as handle:
@@ -125,7 +157,7 @@
             with open(log, "w") as handle:
                 result = subprocess.run(words, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                         timeout=args.timeout)
-            status, text = judge(log, result.returncode)
+            status, text = judge(log, result.returncode, args.plain)
         except FileNotFoundError:
             stop(f"simulator {command[0]} is not installed")
         except subprocess.TimeoutExpired:
--- a/tests/reset/interp_reset.py
+++ b/tests/reset/interp_reset.py
@@ -0,0 +1,137 @@
+#!/usr/bin/env python3
+# ============================================================================
+# interp_reset.py
+# Interpolator case right after a reset
+# ============================================================================
+
+import argparse
+import os
+import re
+import shlex
+import subprocess
+import sys
+
+HERE = os.path.dirname(os.path.abspath(__file__))
+ROOT = os.path.dirname(os.path.dirname(HERE))
+RTL = ["rtl/clock_gate.v", "rtl/interp.v"]
+BENCH = os.path.join(HERE, "tb_interp_reset.sv")
+TOP = "tb_interp_reset"
+
+# Exit codes: a run that fails its checks, and a run that could not be judged
+FAILED = 1
+BROKEN = 2
+
+# A row address that resets below the block's offset lets the first row
+# issue on the compare of the reset value. A block slot without a reset stays
+# unknown, and a read reserve without one is unknown for one cycle only.
+PLANTS = {
+    "reset_row_low": ("rtl/interp.v", "RESET_ROW   = 5'd31;", "RESET_ROW   = 5'd0;"),
+    "blk_slot_unreset": ("rtl/interp.v", "blk_slot         <= 2'd0;", "blk_slot         <= blk_slot;"),
+    "out_reserve_unreset": ("rtl/interp.v", "out_reserve <= 1'b0;", "out_reserve <= issue && row_has_output;"),
+}
+CASES = ["all", "rows_arriving", "window_full"]
+LAST_OFFSET = 4
+
+# Verilator builds the bench first. Its $error stops the run unless the
+# limit is raised, and the summary line would then be lost.
+VERILATOR_BUILD = ["--binary", "--timing", "--timescale", "1ns/1ps", "-j", "0"]
+VERILATOR_RUN = ["+verilator+error+limit+1000"]
+
+
+def stop(message):
+    print(f"FAIL {message}")
+    sys.exit(BROKEN)
+
+
+def planted_copy(name, root, work):
+    path, old, new = PLANTS[name]
+    with open(os.path.join(root, path)) as handle:
+        text = handle.read()
+    if text.count(old) != 1:
+        stop(f"{path} no longer holds '{old}' once")
+    copy = os.path.join(work, os.path.basename(path))
+    with open(copy, "w") as handle:
+        handle.write(text.replace(old, new))
+    print(f"{name} planted in {path}: {new}")
+    return path, copy
+
+
+def judge(log, returncode):
+    with open(log) as handle:
+        text = handle.read()
+    errors = [line for line in text.splitlines() if re.search(r"\berror\b", line, re.IGNORECASE)]
+    verdicts = re.findall(r"^RESET CASE (PASS|FAIL)$", text, re.MULTILINE)
+    summary = re.search(r"^interp reset: .*$", text, re.MULTILINE)
+    if not verdicts:
+        return BROKEN, f"no RESET CASE line, exit code {returncode}"
+    if verdicts[-1] == "FAIL" or errors or returncode != 0:
+        first = errors[0] if errors else f"RESET CASE {verdicts[-1]}, exit code {returncode}"
+        return FAILED, f"{first}\n  {summary.group(0)}" if summary else first
+    if not summary:
+        return BROKEN, "no summary of the reads"
+    return 0, summary.group(0)
+
+
+def simulate(command, file_list, plusargs, work, log, timeout):
+    with open(log, "w") as handle:
+        if os.path.basename(command[0]) != "verilator":
+            return subprocess.run(command + ["-f", file_list, "--top", TOP] + plusargs, cwd=work,
+                                  stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
+        build = os.path.join(work, "obj")
+        result = subprocess.run(command + VERILATOR_BUILD + ["-Mdir", build, "-f", file_list, "--top", TOP],
+                                cwd=work, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
+        if result.returncode != 0:
+            return result.returncode
+        handle.flush()
+        return subprocess.run([os.path.join(build, f"V{TOP}")] + VERILATOR_RUN + plusargs, cwd=work,
+                              stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--sim", required=True,
+                        help="simulator command that takes -f and --top, or verilator")
+    parser.add_argument("--work", required=True)
+    parser.add_argument("--plant", choices=sorted(PLANTS))
+    parser.add_argument("--rtl-from", help="project folder whose RTL files replace this project's")
+    parser.add_argument("--offset", type=int, choices=range(LAST_OFFSET + 1),
+                        help="one row offset instead of 0, 3 and 4")
+    parser.add_argument("--case", choices=CASES, default="all")
+    parser.add_argument("--timeout", type=int, default=120)
+    args = parser.parse_args()
+    args.work = os.path.abspath(args.work)
+    os.makedirs(args.work, exist_ok=True)
+
+    rtl_root = os.path.abspath(args.rtl_from) if args.rtl_from else ROOT
+    files = [os.path.join(rtl_root, path) for path in RTL] + [BENCH]
+    missing = [path for path in files if not os.path.isfile(path)]
+    if missing:
+        stop(f"missing sources: {', '.join(missing)}")
+    if args.plant:
+        path, copy = planted_copy(args.plant, rtl_root, args.work)
+        files[files.index(os.path.join(rtl_root, path))] = copy
+
+    file_list = os.path.join(args.work, "files.f")
+    with open(file_list, "w") as handle:
+        handle.write("\n".join(files) + "\n")
+
+    command = shlex.split(args.sim)
+    if not command:
+        stop("no simulator command is given")
+    plusargs = [f"+case={args.case}"]
+    if args.offset is not None:
+        plusargs.append(f"+offset={args.offset}")
+    log = os.path.join(args.work, "interp_reset.log")
+    try:
+        returncode = simulate(command, file_list, plusargs, args.work, log, args.timeout)
+        status, text = judge(log, returncode)
+    except FileNotFoundError:
+        stop(f"simulator {command[0]} is not installed")
+    except subprocess.TimeoutExpired:
+        status, text = BROKEN, f"no end within {args.timeout} s"
+    print(f"{'PASS' if status == 0 else 'FAIL'} interp reset case: {text} ({log})")
+    sys.exit(status)
+
+
+if __name__ == "__main__":
+    main()
--- a/tests/reset/tb_interp_reset.sv
+++ b/tests/reset/tb_interp_reset.sv
@@ -0,0 +1,346 @@
+// ============================================================================
+// tb_interp_reset.sv
+// Interpolator row issue right after a reset
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module tb_interp_reset;
+
+    localparam int  ROWS         = 23;
+    localparam int  WINDOW_ROWS  = 27;
+    localparam int  LAST_OFFSET  = WINDOW_ROWS - ROWS;
+    localparam int  ROW_CYCLES   = 2;
+    localparam int  RESET_CYCLES = 5;
+    localparam int  REPORTED     = 10;
+    localparam real PERIOD       = 1.0;
+
+    // With the whole window present at the start edge, the compare made at
+    // that edge still sees the reset address and fails. The compare at the
+    // next edge passes, and the read is issued at the edge after it.
+    localparam int  FULL_WINDOW_READ = 2;
+
+    // ------------------------------------------------------------------------
+    // Interpolators of both lists with the same inputs
+    // ------------------------------------------------------------------------
+
+    logic       clk        = 1'b0;
+    logic       rst_n      = 1'b0;
+    logic       blk_ready  = 1'b0;
+    logic [2:0] offset_y   = 3'd0;
+    logic [4:0] rows_avail = 5'd0;
+
+    wire  [1:0] blk_slot [2];
+    wire  [1:0] rd_valid;
+    wire  [4:0] rd_row   [2];
+    wire  [1:0] out_valid;
+    wire  [1:0] out_reserve;
+    wire  [1:0] done_valid;
+
+    for (genvar list = 0; list < 2; list++) begin : g_list
+        /* verilator lint_off PINCONNECTEMPTY */
+        interp #(
+            .LIST (list)
+        ) dut (
+            .clk         (clk),
+            .rst_n       (rst_n),
+            .scan_en     (1'b0),
+            .blk_slot    (blk_slot[list]),
+            .blk_ready   (blk_ready),
+            .blk_frac    (4'b0110),
+            .blk_off_x   (3'd0),
+            .blk_off_y   (offset_y),
+            .rows_avail  (rows_avail),
+            .space_ok    (1'b1),
+            .store_free  (1'b1),
+            .rd_valid    (rd_valid[list]),
+            .rd_slot     (),
+            .rd_row      (rd_row[list]),
+            .rd_data     (240'd0),
+            .out_valid   (out_valid[list]),
+            .out_slot    (),
+            .out_row     (),
+            .out_group   (),
+            .out_data    (),
+            .out_last    (),
+            .out_reserve (out_reserve[list]),
+            .done_valid  (done_valid[list]),
+            .done_slot   ()
+        );
+        /* verilator lint_on PINCONNECTEMPTY */
+    end
+
+    always #(PERIOD / 2.0) clk = ~clk;
+
+    // ------------------------------------------------------------------------
+    // Failures by check
+    // ------------------------------------------------------------------------
+
+    int errors   = 0;
+    int unknown  = 0;
+    int arrival  = 0;
+    int order    = 0;
+    int latency  = 0;
+    int progress = 0;
+
+    task automatic fail(ref int count, input string message);
+        count++;
+        errors++;
+        if (errors <= REPORTED) $error("%s", message);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Checks at the read port
+    // ------------------------------------------------------------------------
+
+    // rd_valid and rd_row at edge n come from the issue decision at edge
+    // n - 1, which saw the row count held in avail_before. Edges are counted
+    // so that the first read after a reset can be placed against the start
+    // edge (blk_ready seen with the interpolator idle).
+    int   reads      [2] = '{0, 0};
+    int   blocks     [2] = '{0, 0};
+    int   next_row   [2] = '{0, 0};
+    int   first_read [2] = '{-1, -1};
+    int   edges          = 0;
+    int   start_edge     = -1;
+    int   arrival_edge   = -1;
+    int   block_offset   = 0;
+    bit   idle_after_reset = 1'b0;
+    bit   reset_applied    = 1'b0;
+    logic [4:0] avail_before = 5'd0;
+
+    always @(posedge clk) begin : read_port
+        edges++;
+
+        // Start edge and first passing row compare after a reset. The compare
+        // made at the start edge still sees the reset address, so only later
+        // edges are counted.
+        if (rst_n !== 1'b1) begin
+            reset_applied    = 1'b1;
+            idle_after_reset = 1'b1;
+            start_edge       = -1;
+            arrival_edge     = -1;
+            first_read       = '{-1, -1};
+        end else begin
+            if (start_edge >= 0 && arrival_edge < 0 && int'(rows_avail) > block_offset)
+                arrival_edge = edges;
+            if (idle_after_reset && blk_ready === 1'b1) begin
+                idle_after_reset = 1'b0;
+                start_edge       = edges;
+                block_offset     = int'(offset_y);
+                next_row         = '{block_offset, block_offset};
+            end
+        end
+
+        for (int list = 0; list < 2; list++) begin
+            if (rst_n !== 1'b1) continue;
+            if ($isunknown(rd_valid[list])) begin
+                fail(unknown, $sformatf("list %0d: rd_valid unknown at %0.1f ns", list, $realtime));
+            end else if (rd_valid[list]) begin
+                reads[list]++;
+                if (rd_row[list] >= avail_before)
+                    fail(arrival, $sformatf("list %0d: row %0d read at %0.1f ns with %0d rows arrived",
+                                            list, rd_row[list], $realtime, avail_before));
+                if (int'(rd_row[list]) != next_row[list])
+                    fail(order, $sformatf("list %0d: row %0d read at %0.1f ns, expected row %0d",
+                                          list, rd_row[list], $realtime, next_row[list]));
+                next_row[list] = (next_row[list] == block_offset + ROWS - 1) ? block_offset : next_row[list] + 1;
+
+                // The first row is read at the edge after its first passing compare
+                if (first_read[list] < 0) begin
+                    first_read[list] = edges - 1;
+                    $display("list %0d: offset %0d, first row after the reset read %0d edges after the start edge",
+                             list, block_offset, first_read[list] - start_edge);
+                    if (arrival_edge < 0)
+                        fail(latency, $sformatf("list %0d: first row read at %0.1f ns before any passing compare",
+                                                list, $realtime));
+                    else if (first_read[list] != arrival_edge + 1)
+                        fail(latency, $sformatf("list %0d: offset %0d, first row read %0d edges after the start edge, expected %0d",
+                                                list, block_offset, first_read[list] - start_edge,
+                                                arrival_edge + 1 - start_edge));
+                end
+            end
+            if (done_valid[list] === 1'b1) blocks[list]++;
+        end
+        avail_before = rows_avail;
+    end
+
+    // Outputs must be known in every cycle once one reset edge has passed
+    always @(negedge clk) begin : known_outputs
+        if (reset_applied) begin
+            for (int list = 0; list < 2; list++) begin
+                if ($isunknown({rd_valid[list], done_valid[list], out_valid[list], out_reserve[list], blk_slot[list]}))
+                    fail(unknown, $sformatf("list %0d: unknown output at %0.1f ns: rd_valid %b done_valid %b out_valid %b out_reserve %b blk_slot %b",
+                                            list, $realtime, rd_valid[list], done_valid[list], out_valid[list],
+                                            out_reserve[list], blk_slot[list]));
+            end
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Window rows
+    // ------------------------------------------------------------------------
+
+    // One row is written every ROW_CYCLES cycles from the count given on
+    // until the window is whole
+    task automatic rows_from(input int first);
+        rows_avail = 5'(first);
+        while (int'(rows_avail) < WINDOW_ROWS) begin
+            repeat (ROW_CYCLES) @(negedge clk);
+            if (rst_n !== 1'b1) return;
+            rows_avail++;
+        end
+    endtask
+
+    task automatic hold_reset(input int offset);
+        @(negedge clk);
+        rst_n      = 1'b0;
+        blk_ready  = 1'b0;
+        rows_avail = 5'd0;
+        offset_y   = 3'(offset);
+        repeat (RESET_CYCLES) @(negedge clk);
+    endtask
+
+    // The first cycle after the release already holds a block and the
+    // given number of window rows
+    task automatic release_reset(input int first);
+        @(negedge clk);
+        rst_n     = 1'b1;
+        blk_ready = 1'b1;
+        fork
+            rows_from(first);
+        join_none
+    endtask
+
+    // count more reads in each interpolator
+    task automatic wait_reads(input int count, input string where);
+        int waited, goal [2];
+        goal   = '{reads[0] + count, reads[1] + count};
+        waited = 0;
+        while ((reads[0] < goal[0] || reads[1] < goal[1]) && waited < 100 * ROWS) begin
+            @(negedge clk);
+            waited++;
+        end
+        if (reads[0] < goal[0] || reads[1] < goal[1])
+            fail(progress, $sformatf("%s: %0d and %0d reads, waiting for %0d more",
+                                     where, reads[0], reads[1], count));
+    endtask
+
+    // Blocks done in each interpolator since time zero
+    int blocks_goal = 0;
+
+    task automatic wait_blocks(input string where);
+        int waited;
+        blocks_goal++;
+        waited = 0;
+        while ((blocks[0] < blocks_goal || blocks[1] < blocks_goal) && waited < 200) begin
+            @(negedge clk);
+            waited++;
+        end
+        if (blocks[0] < blocks_goal || blocks[1] < blocks_goal)
+            fail(progress, $sformatf("%s: %0d and %0d blocks done, waiting for %0d",
+                                     where, blocks[0], blocks[1], blocks_goal));
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Cases
+    // ------------------------------------------------------------------------
+
+    // Rows arrive one every ROW_CYCLES cycles from the first cycle after
+    // the release. A second block follows with its rows from zero, and a
+    // reset in its middle starts a third block in the same way.
+    task automatic rows_arriving(input int offset);
+        hold_reset(offset);
+        release_reset(1);
+        wait_reads(ROWS, $sformatf("offset %0d, first block", offset));
+        blk_ready = 1'b0;
+        wait_blocks($sformatf("offset %0d, first block", offset));
+        disable fork;
+
+        @(negedge clk);
+        blk_ready = 1'b1;
+        fork
+            rows_from(0);
+        join_none
+        wait_reads(ROWS / 2, $sformatf("offset %0d, second block", offset));
+
+        // Reset away from the clock edges
+        #(0.3 * PERIOD);
+        rst_n      = 1'b0;
+        disable fork;
+        rows_avail = 5'd0;
+        repeat (RESET_CYCLES) @(negedge clk);
+        release_reset(1);
+
+        wait_reads(ROWS, $sformatf("offset %0d, block after the reset", offset));
+        blk_ready = 1'b0;
+        wait_blocks($sformatf("offset %0d, block after the reset", offset));
+        disable fork;
+        repeat (20) @(negedge clk);
+    endtask
+
+    // The whole window is present in the first cycle after the release
+    task automatic window_full(input int offset);
+        hold_reset(offset);
+        release_reset(WINDOW_ROWS);
+        wait_reads(1, $sformatf("offset %0d, window full, first row", offset));
+        for (int list = 0; list < 2; list++) begin
+            if (start_edge < 0 || first_read[list] - start_edge != FULL_WINDOW_READ)
+                fail(latency, $sformatf("list %0d: offset %0d, window full, first row read %0d edges after the start edge, expected %0d",
+                                        list, offset, first_read[list] - start_edge, FULL_WINDOW_READ));
+        end
+
+        wait_reads(ROWS - 1, $sformatf("offset %0d, window full", offset));
+        blk_ready = 1'b0;
+        wait_blocks($sformatf("offset %0d, window full", offset));
+        disable fork;
+        repeat (20) @(negedge clk);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Sequence
+    // ------------------------------------------------------------------------
+
+    // +offset=N runs one row offset and +case=NAME one case
+    int    offsets [$] = '{0, 3, 4};
+    int    chosen_offset;
+    string chosen_case = "all";
+    string offset_list = "";
+
+    initial begin : main
+        if ($value$plusargs("offset=%d", chosen_offset)) offsets = '{chosen_offset};
+        void'($value$plusargs("case=%s", chosen_case));
+        foreach (offsets[i]) begin
+            if (offsets[i] < 0 || offsets[i] > LAST_OFFSET) begin
+                $display("interp reset: offset %0d leaves the block outside the window", offsets[i]);
+                $finish;
+            end
+            offset_list = $sformatf("%s %0d", offset_list, offsets[i]);
+        end
+        if (chosen_case != "all" && chosen_case != "rows_arriving" && chosen_case != "window_full") begin
+            $display("interp reset: no case named %s", chosen_case);
+            $finish;
+        end
+
+        // The first reset starts with every register unknown
+        foreach (offsets[i]) begin
+            if (chosen_case != "window_full") rows_arriving(offsets[i]);
+            if (chosen_case != "rows_arriving") window_full(offsets[i]);
+        end
+
+        $display("interp reset: offsets%s, case %s, %0d and %0d reads, %0d and %0d blocks done, %0d errors (unknown %0d, arrival %0d, order %0d, latency %0d, progress %0d)",
+                 offset_list, chosen_case, reads[0], reads[1], blocks[0], blocks[1], errors,
+                 unknown, arrival, order, latency, progress);
+        if (errors == 0) $display("RESET CASE PASS");
+        else $display("RESET CASE FAIL");
+        $finish;
+    end
+
+    initial begin : watchdog
+        #(6000 * PERIOD);
+        fail(progress, "watchdog: the sequence did not end");
+        $display("RESET CASE FAIL");
+        $finish;
+    end
+
+endmodule
--- a/tests/tb_lovech_bpu.sv
+++ b/tests/tb_lovech_bpu.sv
@@ -135,6 +135,7 @@
   int     smp_ready_pct  = 100;
   bit     print_figure   = 1'b0;
   bit     check_figure   = 1'b0;
+  bit     early_rows     = 1'b0;
 
   // ==========================================================================
   // Case data
@@ -223,6 +224,8 @@
   realtime reset_start [0:MAX_RESETS-1];
   realtime reset_end   [0:MAX_RESETS-1];
   int      first_count    = -1;
+  int      first_request_up = -1;
+  int      first_return_up  = -1;
 
   // descriptor driver
   bit      desc_enable    = 1'b0;
@@ -439,6 +442,12 @@
     void'($value$plusargs("then=%s", then_case));
     void'($value$plusargs("latency=%d", ret_latency));
     if (ret_latency < 1) ret_latency = 1;
+    early_rows = $test$plusargs("early_rows");
+    if (early_rows && test_name != "core_reset") begin
+      fail($sformatf("+early_rows follows test core_reset only, not '%s'", test_name));
+      $display("BENCH FAIL");
+      $finish;
+    end
   endtask
 
   // ==========================================================================
@@ -644,6 +653,7 @@
 
         // fetch requests
         if (fetch_req_valid && fetch_req_ready) begin
+          if (first_request_up < 0) first_request_up = core_up_edges;
           pos  = req_next / 2;
           list = req_next % 2;
           if (pos >= acc_count) begin
@@ -670,6 +680,7 @@
 
         // return beats taken
         if (fetch_ret_valid) begin
+          if (first_return_up < 0) first_return_up = core_up_edges;
           if (ret_last) windows_done++;
           if (ret_bad) begin
             corrupt_taken++;
@@ -835,6 +846,8 @@
     corrupt_taken = 0;
     add_history(HIST_BLOCKS, 32'd0);
     add_history(HIST_STATUS, 32'd0);
+    first_request_up = -1;
+    first_return_up  = -1;
 
     core_down_edges = 0;
     #0.001;
@@ -1461,6 +1474,41 @@
     $display("core reset 3 in test mode at %0.1f ns, restart at stream index %0d", $realtime, restart);
     pulse_core_reset(restart, 1'b0, 40);
     wait_drained("end of stream");
+
+    if (early_rows) run_early_rows();
+  endtask
+
+  // Fourth reset, in functional mode and in mid-traffic. Every request of
+  // the blocks after it is taken at once and its window returned from the
+  // next edge without gaps, so the first block's rows reach both
+  // interpolators as early as the fetch port allows.
+  task automatic run_early_rows();
+    int restart, waited;
+
+    test_mode    = 1'b0;
+    desc_gap_pct = 0;
+    ret_latency  = 1;
+    ret_jitter   = 0;
+    ret_gap_pct  = 0;
+    wait_core(4);
+    stream(desc_stop, desc_stop + n_desc / 2);
+    wait_blocks(blocks_done + 2, "before the early rows core reset");
+    restart = first_unfinished();
+    $display("core reset 4 at %0.1f ns, returns at the next edge, restart at stream index %0d", $realtime, restart);
+    pulse_core_reset(restart, 1'b0, 20);
+
+    waited = 0;
+    while (first_return_up < 0 && waited < 200) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (first_return_up < 0 || first_return_up != first_request_up + 1)
+      fail($sformatf("early rows: first request taken at edge e%0d after release, first return at e%0d, expected the next edge",
+                     first_request_up, first_return_up));
+    else
+      $display("early rows: first request taken at edge e%0d after release, first row returned at e%0d",
+               first_request_up, first_return_up);
+    wait_drained("end of the early rows stream");
   endtask
 
   task automatic wait_for_pending(input int which, input string name);
--- a/tests/unit_checks.sv
+++ b/tests/unit_checks.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // unit_checks.sv
-// P0 bank reads at the macro pins
+// P0 bank reads and interpolator row arrival
 // ============================================================================
 
 `timescale 1ns/1ps
@@ -77,3 +77,58 @@
   .ren_in   (ren_in),
   .raddr_in (raddr_in)
 );
+
+// Bound into interp. A row may issue only once the window store holds it,
+// that is while rows_avail is above its address, and the issue decision
+// must be known whenever the reset is high. In the flat design of the mutant
+// runs interp is gone and this check is not bound.
+module interp_arrival_check (
+  input wire       clk,
+  input wire       rst_n,
+  input wire       issue,
+  input wire [4:0] row_address,
+  input wire [4:0] rows_avail
+);
+
+  localparam int REPORTED = 10;
+
+  int issues  = 0;
+  int early   = 0;
+  int unknown = 0;
+  int misses  = 0;
+
+  task automatic miss(input string message);
+    misses++;
+    if (misses <= REPORTED) tb_lovech_bpu.fail(message);
+  endtask
+
+  always @(posedge clk) begin : row_issues
+    if (rst_n === 1'b1) begin
+      if ($isunknown(issue)) begin
+        unknown++;
+        miss($sformatf("%m: issue decision unknown at %0.1f ns", $realtime));
+      end else if (issue) begin
+        issues++;
+        if ((rows_avail > row_address) !== 1'b1) begin
+          early++;
+          miss($sformatf("%m: row %0d issued at %0.1f ns with %0d rows arrived",
+                         row_address, $realtime, rows_avail));
+        end
+      end
+    end
+  end
+
+  final begin
+    $display("%m: %0d rows issued, %0d before arrival, %0d unknown decisions", issues, early, unknown);
+    if (issues == 0) $error("%m: no row issue was checked");
+  end
+
+endmodule
+
+bind interp interp_arrival_check u_arrival_check (
+  .clk         (clk),
+  .rst_n       (rst_n),
+  .issue       (issue),
+  .row_address (row_address),
+  .rows_avail  (rows_avail)
+);
