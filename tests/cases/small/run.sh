#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."
root=$PWD
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "small-case: FLOW_HOME must name the ORFS flow folder (with platforms/asap7)"
  echo "small-case: 0 passed, 1 failed"
  exit 1
fi
case_dir=tests/cases/small
out=${SMALL_BUILD:-build/small}
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out/logs"
out=$(cd "$out" && pwd)
results=$out/orfs/results/asap7/small/base
busplan=${BUSPLAN:-${CARGO_TARGET_DIR:-$root/target}/release/busplan}
export SMALL_BUILD=$out

libs_slow="$platform/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
$platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
$platform/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
$platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
libs_fast="$platform/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz
$platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
$platform/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz
$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
$platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz"
export SMALL_LIBS_SLOW=$libs_slow SMALL_LIBS_FAST=$libs_fast
cell_models="$platform/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$platform/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$platform/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
$platform/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

passed=0
failed=0
known_failed=0
declare -A result

# known failures, one a line: a step, or expect/NAME for one expectation
declare -A known
if [ -f "$case_dir/known-failures.txt" ]; then
  while IFS= read -r line; do
    name=${line%%#*}
    name=${name//[[:space:]]/}
    [ -n "$name" ] && known[$name]=$(echo "${line#*#}" | sed 's/^ *//')
  done < "$case_dir/known-failures.txt"
fi

# a failed step listed in known-failures.txt is a known miss
failure() {
  local name=$1 detail=$2
  result[$name]=fail
  if [ -n "${known[$name]+set}" ]; then
    echo "known $name ($detail): ${known[$name]}"
    known_failed=$((known_failed + 1))
  else
    echo "FAIL $name ($detail)"
    failed=$((failed + 1))
  fi
}

# step NAME NEEDS... -- COMMAND: runs COMMAND with its log in logs/NAME.log
# unless a step it needs did not pass, which counts as a failure too
step() {
  local name=$1; shift
  local needs=()
  while [ "$1" != "--" ]; do needs+=("$1"); shift; done
  shift
  for need in "${needs[@]}"; do
    if [ "${result[$need]:-}" != pass ]; then
      failure "$name" "not run: $need did not pass"
      return
    fi
  done
  local start=$SECONDS
  if "$@" > "$out/logs/$name.log" 2>&1; then
    if [ -n "${known[$name]+set}" ]; then
      echo "FAIL $name ($((SECONDS - start)) s): listed as a known failure, but passes now"
      result[$name]=fail; failed=$((failed + 1))
    else
      echo "pass $name ($((SECONDS - start)) s)"
      result[$name]=pass; passed=$((passed + 1))
    fi
  else
    failure "$name" "$((SECONDS - start)) s, log $out/logs/$name.log"
    tail -n 15 "$out/logs/$name.log" | sed 's/^/    /'
  fi
}

openroad_run() {
  timeout "$1" openroad -no_init -no_splash -exit "$2"
}

# top-level netlist, DEF and floorplan database, written at run time
generate() {
  rm -f "$out/chip.v" "$out/chip.def" "$out/floorplan.odb"
  SMALL_OUT=$out openroad_run 120 "$case_dir/generate.tcl" || return 1
  for file in chip.v chip.def floorplan.odb; do
    [ -s "$out/$file" ] || { echo "generate: no $file"; return 1; }
  done
}

# a prebuilt busplan may be given in BUSPLAN (the fault runner does so when the fault is outside src/)
build() {
  if [ -n "${BUSPLAN:-}" ]; then
    [ -x "$busplan" ] || { echo "build: $busplan is not executable"; return 1; }
    return 0
  fi
  cargo build --locked --release --bin busplan
}

plan() {
  rm -rf "$out/plan"
  mkdir -p "$out/plan"
  local args=(plan --def "$out/chip.def" --bus "$case_dir/chip.bus" --out "$out/plan"
    --lef "$platform/lef/asap7_tech_1x_201209.lef" --lef "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
    --lef "$case_dir/lef/tile.lef" --lef "$case_dir/lef/bank.lef" --lef "$case_dir/lef/root.lef"
    --sdc "func=$case_dir/sdc/chip_func.sdc" --sdc "test=$case_dir/sdc/chip_test.sdc"
    --partition-sdc "tile=$case_dir/sdc/tile.sdc" --partition-sdc "bank=$case_dir/sdc/bank.sdc"
    --partition-sdc "root=$case_dir/sdc/root.sdc"
    --rc "$platform/setRC.tcl" --rules "$platform/rcx_patterns.rules")
  for lib in $libs_slow; do args+=(--lib-slow "$lib"); done
  for lib in $libs_fast; do args+=(--lib-fast "$lib"); done
  args+=(--lib-slow "$case_dir/lib/partitions_slow.lib" --lib-fast "$case_dir/lib/partitions_fast.lib")
  timeout 900 "$busplan" "${args[@]}" || return 1
  for file in plan.json replay.tcl route.guide report.txt sdc/tile.sdc sdc/bank.sdc sdc/root.sdc; do
    [ -s "$out/plan/$file" ] || { echo "missing $file"; return 1; }
  done
  cat "$out/plan/report.txt"
}

expect() {
  local listed=() entry
  for entry in "${!known[@]}"; do
    [ "${entry#expect/}" != "$entry" ] && listed+=("${entry#expect/}")
  done
  tclsh "$case_dir/expect.tcl" "$out/plan/plan.json" "$out/chip.def" \
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" "${listed[@]}"
}

replay() {
  rm -rf "$out/orfs"
  mkdir -p "$results"
  cat > "$out/replay_run.tcl" <<TCL
read_db $out/floorplan.odb
source $out/plan/replay.tcl
write_db $results/2_floorplan.odb
write_verilog $out/replayed.v
TCL
  openroad_run 120 "$out/replay_run.tcl" | tee "$out/replay.out" || return 1
  grep -q "^busplan replay: [0-9]* cells added" "$out/replay.out" || { echo "no replay summary line"; return 1; }
  cp "$case_dir/sdc/chip_func.sdc" "$results/2_floorplan.sdc"
}

place() {
  timeout 900 make -C "$FLOW_HOME" DESIGN_CONFIG="$root/$case_dir/config.mk" \
    WORK_HOME="$out/orfs" NUM_CORES="${SMALL_CORES:-3}" do-place || return 1
  [ -s "$results/3_place.odb" ]
}

check_placed() {
  cat > "$out/check_run.tcl" <<TCL
read_db $results/3_place.odb
source $root/tcl/check_placed.tcl
TCL
  BUSPLAN_PLAN=$out/plan/plan.json openroad_run 120 "$out/check_run.tcl"
}

# check_placed must notice one planned cell moved by one site
check_placed_moved() {
  cat > "$out/moved_run.tcl" <<TCL
package require json
read_db $results/3_place.odb
set plan [json::json2dict [read [set f [open \$::env(BUSPLAN_PLAN)]]][close \$f]]
foreach change [dict get \$plan changes] {
  if {[dict get \$change op] eq "add_inst"} { set moved [dict get \$change name]; break }
}
set inst [[ord::get_db_block] findInst \$moved]
lassign [\$inst getLocation] x y
set status [\$inst getPlacementStatus]
\$inst setPlacementStatus PLACED
\$inst setLocation [expr {\$x + 54}] \$y
\$inst setPlacementStatus \$status
if {[catch {source $root/tcl/check_placed.tcl} message]} {
  puts "moved \$moved: check_placed failed as it must (\$message)"
} else {
  puts "moved \$moved: check_placed passed"
  exit 1
}
TCL
  BUSPLAN_PLAN=$out/plan/plan.json openroad_run 120 "$out/moved_run.tcl"
}

timing() {
  SMALL_DB=$results/3_place.odb SMALL_MODE=$1 BUSPLAN_PLAN=$out/plan/plan.json \
    openroad_run 300 "$case_dir/timing.tcl"
}

netlist() {
  cat > "$out/netlist_run.tcl" <<TCL
read_db $results/3_place.odb
write_verilog $out/placed.v
TCL
  openroad_run 120 "$out/netlist_run.tcl" || return 1
  tclsh "$case_dir/sim/checks.tcl" "$case_dir/chip.bus" "$out/plan/plan.json" "$out/checks.v" || return 1
  # the platform's sequential models draw a few "sorry" notes on
  # specify blocks from Icarus; they do not change the function
  iverilog -g2005 -o "$out/sim.vvp" -s tb "$case_dir/sim/tb.v" "$case_dir/sim/check_bus.v" \
    "$out/checks.v" "$case_dir/sim/partitions.v" "$out/placed.v" $cell_models
}

# the planned edits and stock repair keep the logic of the original netlist
equivalence() {
  mkdir -p "$out/equiv"
  timeout 600 tclsh flow/equiv/equiv.tcl -orig "$out/chip.v" -edited "$1" -plan "$out/plan/plan.json" \
    -bus "$case_dir/chip.bus" -lef "$case_dir/lef/tile.lef $case_dir/lef/bank.lef $case_dir/lef/root.lef" \
    -out "$out/equiv/$(basename "$1" .v)" -timeout 300 | tee "$out/equiv/$(basename "$1" .v).out" || return 1
  grep -q "^equiv: PASS" "$out/equiv/$(basename "$1" .v).out"
}

simulate() {
  timeout 300 vvp -n "$out/sim.vvp" "$@" | tee "$out/sim$*.out" || return 1
  grep -q "^sim: PASS" "$out/sim$*.out"
}

step generate -- generate
step build -- build
step plan build generate -- plan
step expect plan -- expect
step replay plan -- replay
step place replay -- place
step check_placed place -- check_placed
step check_placed_moved place -- check_placed_moved
step timing_func place -- timing func
step timing_test place -- timing test
step netlist place -- netlist
step sim_func netlist -- simulate
step sim_test netlist -- simulate +test_mode
if [ -f flow/equiv/equiv.tcl ]; then
  step equiv_replay replay -- equivalence "$out/replayed.v"
  step equiv_place netlist -- equivalence "$out/placed.v"
else
  echo "not run: equiv_replay and equiv_place, flow/equiv/equiv.tcl is not in the tree"
fi

# known misses inside the expect step, and names listed for no step
if [ -f "$out/logs/expect.log" ]; then
  while read -r word name message; do
    echo "known expect/${name%:} ($message): ${known[expect/${name%:}]:-}"
    known_failed=$((known_failed + 1))
  done < <(grep '^known ' "$out/logs/expect.log")
fi
for name in "${!known[@]}"; do
  if [ "${name#expect/}" = "$name" ] && [ -z "${result[$name]:-}" ]; then
    echo "FAIL $name: listed as a known failure, but there is no such step"
    failed=$((failed + 1))
  fi
done

echo "small-case: $passed passed, $failed failed ($known_failed known failures, listed in $case_dir/known-failures.txt)"
[ "$failed" -eq 0 ]
