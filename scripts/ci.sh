#!/usr/bin/env bash
# Continuous integration checks
set -euo pipefail
cd "$(dirname "$0")/.."

BUILD="${BUILD:-build}"
mkdir -p "$BUILD"
make_args=(--no-print-directory "BUILD=$BUILD")
step=0

run_step() {
  step=$((step + 1))
  echo "ci: step $step, $1"
  shift
  if ! "$@"; then
    echo "ci: step $step failed"
    exit 1
  fi
}

# Read the layout flow's targets
flow_value() {
  make "${make_args[@]}" -s -f Makefile -f - print-flow <<<"print-flow: ; @echo \$($1)"
}
placed_netlist="$(flow_value FLOW_PART_PLACED_NETLIST)"
placed_stages="$(flow_value FLOW_PART_PLACED_STAGES)"
place_target="$(flow_value FLOW_PART_PLACE)"
early_part="$(flow_value EARLY_PART)"

run_step "lint" make "${make_args[@]}" lint
run_step "testbench IDCODE check on a wrong constant" make "${make_args[@]}" idcode-faults
run_step "revision 1.3 runs failing on the 1.2 RTL" make "${make_args[@]}" rev13-faults
run_step "sign-off lock, design and bench of ctp_part" make "${make_args[@]}" signoff-ci-part
run_step "sign-off lock, design, bench, mutants and coverage of ctp_top" make "${make_args[@]}" signoff-ci-top
run_step "sign-off lock, design and bench of the revision 1.3 copy of ctp_top" make "${make_args[@]}" signoff-ci-eco
run_step "revision 1.4 runs failing on the 1.3 RTL" make "${make_args[@]}" rev14-faults
run_step "sign-off lock, design and bench of the revision 1.4 copy of ctp_top" make "${make_args[@]}" signoff-ci-eco14

if [ ! -f flow/flow.mk ] || [ -z "$placed_netlist" ] || [ -z "$placed_stages" ]; then
  echo "ci: flow/flow.mk does not give FLOW_PART_PLACE, FLOW_PART_PLACED_NETLIST and FLOW_PART_PLACED_STAGES"
  exit 1
fi
run_step "layout of ctp_part through global placement" make "${make_args[@]}" $place_target
run_step "equivalence of the placed ctp_part netlist" \
  make "${make_args[@]}" equiv-part "EQUIV_PART_NETLIST=$placed_netlist" "EQUIV_PART_STAGES=$placed_stages"
run_step "early sign-off of ctp_part on $early_part" make "${make_args[@]}" early-part
run_step "early sign-off of ctp_top" make "${make_args[@]}" early-top

run_step "floorplan and scan check" make "${make_args[@]}" check-floorplan

echo "ci: $step passed, 0 failed"
