#!/bin/sh
# Runs every CI step, keeps going after a failure, and ends with a count.
passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAIL"
  fi
}

signoff_step() {
  log=build/signoff/$1.log
  shift
  mkdir -p build/signoff
  signoff run "$@" > "$log" 2>&1
  status=$?
  tail -n 25 "$log"
  grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$log" && [ $status -eq 0 ]
}

step "top function, mutants and coverage" signoff_step ci_top signoff/sched_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_top
step "slice function" signoff_step ci_slice signoff/sched_slice.toml --only lock,design,bench --out build/signoff/ci_slice
step "no control output unknown after reset" make reset-unknowns
step "slice flow through placement" make slice-place
step "slice layout checks" make slice-layout-checks
step "slice floorplan and scan targets" make slice-check
step "slice equivalence" make slice-equivalence
step "slice early sign-off" signoff_step ci_slice_early signoff/sched_slice.toml --early build/sched_slice/placed.def --out build/signoff/ci_slice_early
step "top synthesis on placed slice views" make slice-early-views top-synth SLICE_LEF=build/sched_slice/early/sched_slice.lef SLICE_LIB=build/sched_slice/early/sched_slice_slow.lib
step "top early sign-off" signoff_step ci_top_early signoff/sched_top.toml -D slice_views=build/sched_slice/early --early build/sched_top/synth.v --out build/signoff/ci_top_early
step "register port reset proofs, with their bad inputs" make reset-proofs
step "power-up state by backdoor" make powerup-backdoor
step "floorplan check rejects a bad placement" make check-fails
step "scan check rejects a broken chain" make scan-fails
step "reset check rejects an unknown output" make reset-unknowns-fails
step "resets run rejects a response window a cycle short" make response-window-fails
step "tie run rejects a pick that compares signed distances" make tie-order-fails
step "reset entry run rejects ready registers that fall a cycle late" make reset-entry-fails
step "power-up acknowledge run rejects the register port of release 1.5" make powerup-ack-fails
step "slice at its own ports" make slice-ports
step "slice port run rejects a count row that misses operations" make slice-ports-fails
step "targets check rejects missed targets" make targets-fails
step "cell class count rejects a bad DEF" make cell-classes-fails
step "spare reach rejects a pool of one island" make spare-reach-fails
step "path classes refuse a report cut off inside a path" make path-classes-fails
step "900 MHz grade: slice flow through placement" make GRADE=900 slice-place
step "900 MHz grade: slice early sign-off" signoff_step ci_slice_900_early signoff/sched_slice_900.toml --early build/sched_slice_900/placed.def --out build/signoff/ci_slice_900_early

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
