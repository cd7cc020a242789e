#!/usr/bin/env bash
# unit tests of the back end: tracker forms against the model, window test, divider and phase, back end
# against the model, and a bounded proof that both tracker forms keep the same list (MATCH_DEPTH steps)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/back_end
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
depth=${MATCH_DEPTH:-10}
flags="--binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2"
failed=0
mkdir -p "$out"
cd "$root"

# $1 name, $2 top, $3 pass line, $4 plusargs, then the sources
run() {
  local name=$1 top=$2 pass=$3 args=$4
  shift 4
  if ! verilator $flags --top-module "$top" --Mdir "$out/$name" -o bench "$@" > "$out/$name.build.log" 2>&1; then
    echo "$name: build failed, see $out/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  "$out/$name/bench" $args > "$out/$name.log" 2>&1
  if grep -qx "$pass" "$out/$name.log" && ! grep -q "%Error" "$out/$name.log"; then
    echo "$name: pass ($(grep -v -e '^-' -e "^$pass" "$out/$name.log" | tail -n 1))"
  else
    echo "$name: FAIL"
    grep -m 5 -e "%Error" -e "expected" -e "differ" "$out/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

python3 tests/unit/tracker_vectors.py --seed 1 --searches 40 --out "$out/tracker" > "$out/tracker_vectors.log"
for form in rtl/peak_tracker.sv rtl/base/peak_tracker.sv; do
  name=tracker_$(basename "$(dirname "$form")")
  run "$name" tracker_tb "TRACKER PASS" "+vectors=$out/tracker" \
    tests/unit/tracker_tb.sv "$form" rtl/collision_window.sv rtl/tracker_select.sv
done

run window window_tb "WINDOW PASS" "" tests/unit/window_tb.sv rtl/collision_window.sv

python3 tests/unit/solve_vectors.py --seed 1 --out "$out/solve" > /dev/null
run solve solve_tb "SOLVE PASS" "+vectors=$out/solve" tests/unit/solve_tb.sv rtl/fraction_divider.sv rtl/cordic_phase.sv

back_sources="-DFUNCTIONAL -DUNIT_DELAY= -v $cells/primitives.v -v $cells/sky130_fd_sc_hd.v tests/unit/back_end_tb.sv
  $(sed -e '/^$/d' rtl/back_end.f | tr '\n' ' ')"
python3 tests/unit/back_end_vectors.py --seed 3 --zones 24 --out "$out/back" > /dev/null
python3 tests/unit/back_end_vectors.py --seed 21 --zones 8 --longest --out "$out/longest" > /dev/null
# shellcheck disable=SC2086
run back_end back_end_tb "BACK END PASS" "+vectors=$out/back +ready=0" $back_sources
for mode in 1 2; do
  "$out/back_end/bench" "+vectors=$out/back" "+ready=$mode" > "$out/back_end_ready$mode.log" 2>&1
  if grep -qx "BACK END PASS" "$out/back_end_ready$mode.log"; then echo "back_end, ready mode $mode: pass"; else echo "back_end, ready mode $mode: FAIL"; failed=$((failed + 1)); fi
done
"$out/back_end/bench" "+vectors=$out/longest" +ready=0 > "$out/back_end_longest.log" 2>&1
if grep -qx "BACK END PASS" "$out/back_end_longest.log"; then
  echo "back_end, longest windows: pass ($(grep 'start to idle' "$out/back_end_longest.log"))"
else
  echo "back_end, longest windows: FAIL"
  failed=$((failed + 1))
fi

# bounded proof from reset
# abc bmc3 takes about a minute for ten cycles, where smtbmc with yices takes over twelve minutes
mkdir -p "$out/match"
sed 's/^module peak_tracker (/module peak_tracker_base (/' rtl/base/peak_tracker.sv > "$out/match/peak_tracker_base.sv"
cat > "$out/match/match.sby" <<SBY
[options]
mode bmc
depth $depth

[engines]
abc bmc3

[script]
read -formal -sv tracker_match.sv peak_tracker.sv peak_tracker_base.sv collision_window.sv tracker_select.sv
prep -top tracker_match

[files]
$root/tests/unit/tracker_match.sv
$root/rtl/peak_tracker.sv
$out/match/peak_tracker_base.sv
$root/rtl/collision_window.sv
$root/rtl/tracker_select.sv
SBY
if (cd "$out/match" && sby -f match.sby > sby.log 2>&1) && grep -q "DONE (PASS" "$out/match/sby.log"; then
  echo "tracker_match: pass, both forms keep the same list for $depth cycles from reset"
else
  echo "tracker_match: FAIL, see $out/match/sby.log"
  failed=$((failed + 1))
fi

echo "failed: $failed"
[ $failed -eq 0 ]
