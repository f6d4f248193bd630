#!/usr/bin/env bash
# Four-state reset check of cgra_top
set -euo pipefail

usage="usage: $0 [--rtl-only | --netlist-only | --self-test | --self-test-netlist]

The netlists are written from the tile's and the top's databases: the stage
FLOW_STAGE (3_place, 6_final or auto, which takes 6_final when present and
3_place otherwise) in the work folders TILE_FLOW and TOP_FLOW (build/flow_tile
and build/flow_top), or the databases TILE_ODB and TOP_ODB when given."

cd "$(dirname "$0")/../.."
build=build/checks_sim/fourstate
bench=tests/fourstate/cgra_fourstate_tb.sv

mode=full
case "${1:-}" in
  "") ;;
  --rtl-only) mode=rtl ;;
  --netlist-only) mode=netlist ;;
  --self-test) mode=self ;;
  --self-test-netlist) mode=self_netlist ;;
  -h|--help) echo "$usage"; exit 0 ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

# Database at the chosen stage
database() {
  local explicit=$1 flow=$2 design=$3 stage=${FLOW_STAGE:-auto}
  local results=$flow/results/asap7/$design/base
  if [[ -n $explicit ]]; then
    echo "$explicit"
  elif [[ $stage == auto && -f $results/6_final.odb ]]; then
    echo "$results/6_final.odb"
  elif [[ $stage == auto ]]; then
    echo "$results/3_place.odb"
  else
    echo "$results/$stage.odb"
  fi
}
tile_odb=$(database "${TILE_ODB:-}" "${TILE_FLOW:-build/flow_tile}" cgra_tile)
top_odb=$(database "${TOP_ODB:-}" "${TOP_FLOW:-build/flow_top}" cgra_top)

tools=(iverilog vvp python3)
[[ $mode == netlist || $mode == self_netlist ]] || tools+=(yosys)
[[ $mode == rtl || $mode == self ]] || tools+=(openroad)
for tool in "${tools[@]}"; do
  if ! command -v "$tool" >/dev/null; then
    echo "fourstate: $tool not found" >&2
    exit 1
  fi
done

# Sources from the design files
design_files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}
top_files=$(design_files design.json)
ctx_depth=$(sed -n -E 's/.*localparam int CTX_DEPTH = ([0-9]+);.*/\1/p' rtl/cgra_pkg.sv)
if [[ -z $ctx_depth ]]; then
  echo "fourstate: CTX_DEPTH not found in rtl/cgra_pkg.sv" >&2
  exit 1
fi

mkdir -p "$build"
tests/models/kit_cells.sh "$build/asap7_cells.v"

# Yosys elaborates the RTL first, with no optimization beyond removing unused wires,
# because Icarus can't elaborate a whole unpacked-array assignment (cgra_sequencer).
# An if becomes a mux there, which passes X where Icarus's if would pick a branch.
cat >"$build/blackboxes.v" <<'EOF'
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
(* blackbox *)
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
                       input [63:0] wd_in, input clk, input ce_in);
endmodule
EOF

elaborate_rtl() {
  mkdir -p "$build/rtl"
  if ! yosys -q -l "$build/rtl/yosys.log" -p "read_verilog -lib $build/blackboxes.v
read_slang --keep-hierarchy --top cgra_top $top_files
hierarchy -top cgra_top
proc
opt_clean
bwmuxmap
write_verilog -noattr $build/rtl/cgra_top_elaborated.v" >/dev/null; then
    echo "fourstate rtl: FAIL (Yosys could not elaborate, see $build/rtl/yosys.log)"
    exit 1
  fi
}

# Verilog of both databases
write_netlists() {
  local dir=$build/netlist design odb
  mkdir -p "$dir"
  for design in cgra_tile cgra_top; do
    odb=$tile_odb
    [[ $design == cgra_top ]] && odb=$top_odb
    if [[ ! -f $odb ]]; then
      echo "fourstate netlist: FAIL (no $odb)"
      exit 1
    fi
    rm -f "$dir/$design.v"
    if ! SCAN_ODB=$odb SCAN_NETLIST=$dir/$design.v timeout 900 \
        openroad -no_init -no_splash -threads 2 -exit tests/scan/write_netlist.tcl \
        >"$dir/$design.openroad.log" 2>&1 || [[ ! -s $dir/$design.v ]]; then
      echo "fourstate netlist: FAIL (openroad could not write $design.v, see $dir/$design.openroad.log)"
      exit 1
    fi
  done
  echo "fourstate netlist: $top_odb with $tile_odb"
}

# Returns 0 only when the bench's last line is FOURSTATE PASS
simulate() {
  local name=$1 plusargs=$2
  shift 2
  local dir=$build/$name
  local limit=900
  [[ $name == netlist ]] && limit=3600
  iverilog -g2012 -s cgra_fourstate_tb -o "$dir/sim.vvp" \
    "$bench" "$@" rtl/sim/fakeram_256x64.sv "$build/asap7_cells.v" \
    >"$dir/iverilog.log" 2>&1 || { echo "fourstate: $name does not compile, see $dir/iverilog.log" >&2; return 1; }
  if ! timeout $limit vvp -n "$dir/sim.vvp" +ctx_depth="$ctx_depth" $plusargs >"$dir/sim.log" 2>&1; then
    echo "$name: FOURSTATE FAIL (the simulation crashed or ran past $((limit / 60)) minutes)"
    return 1
  fi
  grep '^FOURSTATE' "$dir/sim.log" | sed "s/^/$name: /"
  [[ $(grep -v '^\s*$' "$dir/sim.log" | grep -v '\$finish called' | tail -n 1) == "FOURSTATE PASS" ]]
}

netlists="$build/netlist/cgra_top.v $build/netlist/cgra_tile.v"
status=0
case $mode in
  # The self-test must fail: the bench carries an X on the core reset into the
  # core (+break=core_reset), and the check has to see it.
  self)
    elaborate_rtl
    if simulate rtl +break=core_reset "$build/rtl/cgra_top_elaborated.v"; then
      echo "fourstate self-test: FAIL (a core reset released to X went unseen)"
      status=1
    else
      echo "fourstate self-test: PASS (the X on the core reset was caught)"
    fi
    ;;
  self_netlist)
    write_netlists
    if simulate netlist +break=core_reset $netlists; then
      echo "fourstate netlist self-test: FAIL (a core reset released to X went unseen)"
      status=1
    else
      echo "fourstate netlist self-test: PASS (the X on the core reset was caught)"
    fi
    ;;
  *)
    if [[ $mode != netlist ]]; then
      elaborate_rtl
      if simulate rtl "" "$build/rtl/cgra_top_elaborated.v"; then
        echo "fourstate rtl: PASS"
      else
        echo "fourstate rtl: FAIL"
        status=1
      fi
    fi
    if [[ $mode == rtl ]]; then
      echo "fourstate netlist: not run (--rtl-only)"
    else
      write_netlists
      if simulate netlist "" $netlists; then
        echo "fourstate netlist: PASS ($top_odb with $tile_odb)"
      else
        echo "fourstate netlist: FAIL ($top_odb with $tile_odb)"
        status=1
      fi
    fi
    ;;
esac
exit $status
