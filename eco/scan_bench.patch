--- a/tests/scan/cgra_scan_tb.sv
+++ b/tests/scan/cgra_scan_tb.sv
@@ -6,8 +6,11 @@
   localparam int PATTERN = 96;
   localparam int MAX_LENGTH = 65536;
 
+  localparam realtime HALF_PERIOD = 0.5086;
+  localparam realtime STROBE = 0.4;
+
   logic clk = 1'b0;
-  always #0.5086 clk = ~clk;
+  always #HALF_PERIOD clk = ~clk;
 
   logic       scan_en = 1'b1;
   logic       test_mode = 1'b1;
@@ -37,6 +40,14 @@
   );
 `endif
 
+  // Outputs of the top's scan flops on reg_clk
+`ifdef SCAN_WATCH
+  `include "reg_clk_flops.svh"
+
+  logic [WATCHED-1:0] watched_last;
+  int changes [WATCHED];
+`endif
+
   // Alternating bits, a walking one, a walking zero and an LFSR, with a
   // different phase in each chain so that crossed chains show
   function automatic bit pattern(int chain, int index);
@@ -62,6 +73,7 @@
   initial begin
     int cycles;
     int failed;
+    int quiet;
 
     cycles = 0;
     for (int k = 0; k < CHAINS; k++) begin
@@ -86,10 +98,25 @@
       checked[k] = 0;
     end
 
-    // Inputs change at falling edges. At falling edge n, scan_out[k] shows
-    // the bit sent at falling edge n - length[k].
+    // Strobe and drive a fixed time after each falling edge, as a tester does
+    // late in the cycle. A chain's lockup latch opens at the falling edge and
+    // its output follows 10 ps later, so a strobe at the edge would see the
+    // previous bit. At strobe n, scan_out[k] shows the bit sent at strobe
+    // n - length[k].
+`ifdef SCAN_WATCH
+    foreach (changes[i])
+      changes[i] = 0;
+`endif
     for (int n = 0; n < cycles; n++) begin
       @(negedge clk);
+      #STROBE;
+`ifdef SCAN_WATCH
+      // Known on both strobes and different
+      for (int i = 0; i < WATCHED; i++)
+        if ((watched[i] ^ watched_last[i]) === 1'b1)
+          changes[i]++;
+      watched_last = watched;
+`endif
       if (n > 0) begin
         for (int k = 0; k < CHAINS; k++) begin
           int index;
@@ -111,6 +138,7 @@
       end
     end
     @(negedge clk);
+    #STROBE;
 
     failed = 0;
     for (int k = 0; k < CHAINS; k++) begin
@@ -119,10 +147,43 @@
       if (mismatches[k] != 0 || checked[k] != PATTERN)
         failed++;
     end
-    if (failed == 0)
+
+    quiet = 0;
+`ifdef SCAN_WATCH
+    for (int k = 0; k <= CHAINS; k++) begin
+      int flops;
+      int never;
+      int fewest;
+      flops = 0;
+      never = 0;
+      fewest = 0;
+      for (int i = 0; i < WATCHED; i++) begin
+        if (watched_chain(i) != k)
+          continue;
+        if (changes[i] == 0) begin
+          never++;
+          if (never <= 5)
+            $display("SCAN ERROR reg_clk flop %s never changed", watched_name(i));
+        end
+        if (flops == 0 || changes[i] < fewest)
+          fewest = changes[i];
+        flops++;
+      end
+      if (k < CHAINS)
+        $display("SCAN chain %0d reg_clk flops: %0d watched, fewest changes %0d, %0d never changed",
+                 k, flops, fewest, never);
+      else if (flops > 0)
+        $display("SCAN reg_clk flops on no chain: %0d watched, %0d never changed", flops, never);
+      quiet += never;
+    end
+    $display("SCAN reg_clk flops: %0d watched, %0d never changed", WATCHED, quiet);
+`endif
+    if (failed == 0 && quiet == 0)
       $display("SCAN PASS");
-    else
+    else if (quiet == 0)
       $display("SCAN FAIL (%0d chains)", failed);
+    else
+      $display("SCAN FAIL (%0d chains, %0d reg_clk flops never changed)", failed, quiet);
     $finish;
   end
 
--- a/tests/scan/run.py
+++ b/tests/scan/run.py
@@ -14,6 +14,8 @@
 CHAINS = 4
 TILES = [f"u_tile{t}" for t in range(8)]
 BROKEN = 1
+BALANCE = 0.01
+REGISTER_CLOCK = "reg_clk"
 
 
 class ChainError(Exception):
@@ -252,6 +254,52 @@
     return elements, length, invert
 
 
+def clock_port(module, driven, instance):
+    """The input port behind a flop's CLK pin through buffers and inverters, or None"""
+    inputs = {name for name, (direction, _) in module.ports.items() if direction == "input"}
+    net = resolve(module, single(instance, "CLK"))
+    for _ in range(64):
+        if net in inputs:
+            return net
+        if net not in driven:
+            return None
+        source, _ = driven[net]
+        if not source.cell.startswith(("BUF", "HB", "INV", "CKINV")):
+            return None
+        net = resolve(module, single(source, "A"))
+    return None
+
+
+def register_flops(module, outputs):
+    driven = drivers(module, outputs)
+    return [instance for instance in module.instances
+            if instance.cell.startswith("SDF") and clock_port(module, driven, instance) == REGISTER_CLOCK]
+
+
+def positions(traced, blocks):
+    """Chain and position from scan_in (first flop 1) of each of the top's own flops"""
+    found = {}
+    for k, (elements, _, _) in enumerate(traced):
+        position = 0
+        for instance, pin in elements:
+            if instance.cell.startswith("SDF"):
+                position += 1
+                found[instance.name] = (k, position)
+            elif blocks and instance.cell in blocks:
+                position += blocks[instance.cell][int(pin[len("scan_in["):-1])][0]
+    return found
+
+
+def spans(numbers):
+    ranges = []
+    for number in sorted(numbers):
+        if ranges and number == ranges[-1][1] + 1:
+            ranges[-1][1] = number
+        else:
+            ranges.append([number, number])
+    return ", ".join(f"{first}-{last}" if first != last else f"{first}" for first, last in ranges)
+
+
 def break_chain(netlist, elements, broken):
     """Copy of the netlist in which the middle flop of the chain is skipped: the
     flop after it takes the skipped flop's scan input"""
@@ -266,6 +314,13 @@
     return skipped.name
 
 
+def cut_scan_input(netlist, flop, cut):
+    """Copy of the netlist with one flop's SI tied low"""
+    start, end = flop.spans["SI"]
+    text = netlist.read_text()
+    cut.write_text(text[:start] + "1'b0 " + text[end:])
+
+
 # Tools
 
 def run(command, log, **kwargs):
@@ -293,12 +348,15 @@
     return [int(s) for s in stored]
 
 
-def simulate(work, sources, chains, defines=(), timeout=3600):
+def simulate(work, sources, chains, defines=(), timeout=3600, watch=None):
     work.mkdir(parents=True, exist_ok=True)
     name = work.name
     binary = work / "sim.vvp"
     command = ["iverilog", "-g2012", "-s", "cgra_scan_tb", "-o", str(binary)]
     command += [f"-D{d}" for d in defines]
+    if watch is not None:
+        (work / "reg_clk_flops.svh").write_text(watch)
+        command += ["-DSCAN_WATCH", f"-I{work}"]
     command += [str(ROOT / "tests/scan/cgra_scan_tb.sv")] + [str(s) for s in sources]
     if run(command, work / "iverilog.log", timeout=1800) != 0:
         print(f"{name}: does not compile, see {work / 'iverilog.log'}")
@@ -316,9 +374,39 @@
     for line in lines:
         if line.startswith("SCAN"):
             print(f"{name}: {line}")
+    if watch is not None and not any(line.startswith("SCAN reg_clk flops:") for line in lines):
+        print(f"{name}: SCAN FAIL (no count of the reg_clk flops' changes in {work / 'sim.log'})")
+        return False
     return bool(lines) and lines[-1] == "SCAN PASS"
 
 
+def watch_file(netlist, flops, placed, outputs):
+    """Bench include with the output of every scan flop on reg_clk, in chain order"""
+    order = sorted(flops, key=lambda flop: placed.get(flop.name, (CHAINS, 0)))
+    lines = [f"// Generated by tests/scan/run.py from {netlist}: the top's scan flops on {REGISTER_CLOCK}",
+             f"localparam int WATCHED = {len(order)};",
+             "",
+             "wire [WATCHED-1:0] watched;"]
+    for index, flop in enumerate(order):
+        pin = sorted(outputs[flop.cell])[0]
+        reference = f"{flop.name} " if flop.name.startswith("\\") else flop.name
+        lines.append(f"assign watched[{index}] = dut.{reference}.{pin};")
+
+    lines += ["", "function automatic string watched_name(int index);", "  case (index)"]
+    for index, flop in enumerate(order):
+        text = flop.name.removeprefix("\\").replace("\\", "\\\\").replace('"', '\\"')
+        lines.append(f'    {index}: return "{text}";')
+    lines += ["  endcase", '  return "";', "endfunction"]
+
+    lines += ["", "function automatic int watched_chain(int index);", "  case (index)"]
+    for k in range(CHAINS + 1):
+        members = [str(index) for index, flop in enumerate(order) if placed.get(flop.name, (CHAINS,))[0] == k]
+        if members:
+            lines.append(f"    {', '.join(members)}: return {k};")
+    lines += ["  endcase", f"  return {CHAINS};", "endfunction"]
+    return "\n".join(lines) + "\n"
+
+
 def trace_all(module, outputs, blocks=None):
     return [trace(module, outputs, k, blocks) for k in range(CHAINS)]
 
@@ -356,9 +444,36 @@
         faults.append(f"traced top segments {own}, stored {stored}")
     if sum(own) != scan_flops(top):
         faults.append(f"{sum(own)} top flops on chains, {scan_flops(top)} scan flops in the top")
+    spread = imbalance(traced)
+    if spread > BALANCE:
+        faults.append(f"the longest chain is {100 * spread:.2f}% longer than the shortest, "
+                      f"more than {100 * BALANCE:.0f}%")
     return faults
 
 
+def imbalance(traced):
+    lengths = [length for _, length, _ in traced]
+    return max(lengths) / min(lengths) - 1 if min(lengths) > 0 else float("inf")
+
+
+def register_faults(traced, flops, placed):
+    """Per chain, the top's scan flops on reg_clk and where they sit"""
+    for k, (elements, length, _) in enumerate(traced):
+        here = sorted(placed[flop.name][1] for flop in flops if placed.get(flop.name, (None,))[0] == k)
+        text = f"top chain {k}: {len(here)} flops on {REGISTER_CLOCK}"
+        if here:
+            ahead = length - sum(1 for e in elements if e[0].cell.startswith("SDF"))
+            text += (f", positions {spans(here)} of {length} from scan_in "
+                     f"({spans(p - ahead for p in here)} of the top's own {length - ahead})")
+        print(text)
+    loose = [flop.name for flop in flops if flop.name not in placed]
+    if loose:
+        print(f"top: {len(loose)} scan flops on {REGISTER_CLOCK} on no chain, such as {loose[0]}")
+    if len(loose) == len(flops):
+        return [f"no scan flop on {REGISTER_CLOCK} on any chain"]
+    return []
+
+
 def describe(level, traced):
     for k, (elements, length, invert) in enumerate(traced):
         own = sum(1 for e in elements if e[0].cell.startswith("SDF"))
@@ -407,11 +522,12 @@
                         help="the top must run: a missing top database fails")
     parser.add_argument("--build", type=Path, default=environment("SCAN_BUILD", ROOT / "build/checks_sim/scan"),
                         help="work folder (env SCAN_BUILD, default build/checks_sim/scan)")
-    parser.add_argument("--self-test", nargs="?", const="tile", choices=("tile", "top"),
-                        help="break chain 1 of the tile (default) or of the top's own segment, and pass "
-                             "only if both the length check and the simulation fail")
+    parser.add_argument("--self-test", nargs="?", const="tile", choices=("tile", "top", "top-new"),
+                        help="break chain 1 of the tile (default) or of the top's own segment, or cut the "
+                             "scan input of its middle flop on reg_clk (top-new), and pass only if both "
+                             "the length check and the simulation fail")
     args = parser.parse_args()
-    if args.self_test == "top":
+    if args.self_test in ("top", "top-new"):
         args.top = True
     args.tile_odb = database(args.tile_odb, args.tile_flow, "cgra_tile", args.stage)
     args.top_odb = database(args.top_odb, args.top_flow, "cgra_top", args.stage)
@@ -420,9 +536,10 @@
     return args
 
 
-def self_test(level, netlist, name, outputs, blocks, stored, faults_of, simulated_ok):
-    """Verdict on a copy with one flop skipped: the length check and the simulation must both fail"""
-    print(f"{level} chain {BROKEN} broken in {netlist}: {name} skipped")
+def self_test(level, netlist, name, outputs, blocks, stored, faults_of, simulated_ok, change=None):
+    """Verdict on a copy with one flop skipped or cut off: the length check and the simulation must both fail"""
+    change = change or f"{name} skipped"
+    print(f"{level} chain {BROKEN} broken in {netlist}: {change}")
     module = parse_netlist(netlist)[f"cgra_{level}"]
     try:
         faults = faults_of(module, trace_all(module, outputs, blocks), stored)
@@ -432,9 +549,9 @@
         print(f"{level} length check on the broken copy: {fault}")
     caught = bool(faults) and not simulated_ok
     if faults and simulated_ok:
-        print(f"scan self-test: FAIL (the simulation passed a chain with {name} skipped)")
+        print(f"scan self-test: FAIL (the simulation passed a chain with {change})")
     elif not faults:
-        print(f"scan self-test: FAIL (the length check passed a chain with {name} skipped)")
+        print(f"scan self-test: FAIL (the length check passed a chain with {change})")
     else:
         print("scan self-test: PASS (the length check and the simulation both caught the broken chain)")
     return caught
@@ -444,7 +561,9 @@
     args = arguments()
     build = args.build
     checking = args.self_test is None
-    if not checking:
+    if args.self_test == "top-new":
+        print(f"scan self-test: chain {BROKEN} of the top with one {REGISTER_CLOCK} flop's scan input cut must fail")
+    elif not checking:
         print(f"scan self-test: chain {BROKEN} of the {args.self_test} with one flop skipped must fail")
     started = time.monotonic()
 
@@ -519,11 +638,38 @@
         return 1
     describe("top", top_traced)
     print(f"top segment lengths stored in the database: {top_stored}")
+    print(f"top chain lengths: {' '.join(str(length) for _, length, _ in top_traced)} "
+          f"(longest {100 * imbalance(top_traced):.2f}% over the shortest)")
     faults = top_faults(top, top_traced, top_stored)
-    for fault in faults:
+    flops = register_flops(top, outputs)
+    placed = positions(top_traced, blocks)
+    new_faults = register_faults(top_traced, flops, placed)
+    for fault in faults + new_faults:
         print(f"scan top: {fault}")
     top_chains = [(length, invert) for _, length, invert in top_traced]
     sources = [tile_netlist, ROOT / "rtl/sim/fakeram_256x64.sv", models]
+    watch = watch_file(top_netlist, flops, placed, outputs) if flops else None
+
+    # Self-test on a top copy with the scan input of chain 1's middle reg_clk flop tied low
+    if args.self_test == "top-new":
+        if faults or new_faults:
+            print("scan self-test: FAIL (the unbroken top already fails its checks)")
+            return 1
+        chain = sorted((placed[f.name][1], f) for f in flops if placed.get(f.name, (None,))[0] == BROKEN)
+        if not chain:
+            print(f"scan self-test: FAIL (top chain {BROKEN} has no flop on {REGISTER_CLOCK})")
+            return 1
+        middle = len(chain) // 2
+        position, flop = chain[middle]
+        cut = build / "top_cut/cgra_top.v"
+        cut.parent.mkdir(parents=True, exist_ok=True)
+        cut_scan_input(top_netlist, flop, cut)
+        change = (f"the scan input of {flop.name} cut ({REGISTER_CLOCK} flop {middle + 1} of {len(chain)}, "
+                  f"position {position}, SI tied to 1'b0)")
+        simulated_ok = simulate(build / "top_cut", [cut] + sources, top_chains,
+                                defines=["SCAN_TOP"], timeout=7200, watch=watch)
+        return 0 if self_test("top", cut, flop.name, outputs, blocks, top_stored, top_faults, simulated_ok,
+                              change) else 1
 
     # Self-test on a top copy with one flop of its own segment 1 skipped
     if args.self_test == "top":
@@ -534,10 +680,12 @@
         broken.parent.mkdir(parents=True, exist_ok=True)
         name = break_chain(top_netlist, top_traced[BROKEN][0], broken)
         simulated_ok = simulate(build / "top_broken", [broken] + sources, top_chains,
-                                defines=["SCAN_TOP"], timeout=7200)
+                                defines=["SCAN_TOP"], timeout=7200, watch=watch)
         return 0 if self_test("top", broken, name, outputs, blocks, top_stored, top_faults, simulated_ok) else 1
 
-    passed = simulate(build / "top", [top_netlist] + sources, top_chains, defines=["SCAN_TOP"], timeout=7200)
+    passed = simulate(build / "top", [top_netlist] + sources, top_chains, defines=["SCAN_TOP"], timeout=7200,
+                      watch=watch)
+    faults += new_faults
     print(f"scan top: {'PASS' if passed and not faults else 'FAIL'} ({args.top_odb}, "
           f"{time.monotonic() - started:.0f} s)")
     status |= bool(faults) or not passed
