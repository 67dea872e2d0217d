#!/usr/bin/env bash
# Release 1.1 testbench on both releases' RTL

set -o pipefail
cd "$(dirname "$0")/../.." || exit 1

old_rtl=${OLD_RTL:-rtl}
new_rtl=${NEW_RTL:-build/eco/rtl}
bench=build/eco/tb/scioto_bmc_tb.sv
work=${WORK:-build/eco_tb_work}
cpus=${BENCH_CPUS:-4-7}
run_args=(+test=profile +period_ns=0.8888)
expected_fail='^BENCH FAIL profile: [0-9]+ errors, first: update rule, update 0 with first phase 0: c\[[0-9]\]\[[0-9]\] reads'
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Bring the patched RTL and testbench up to date
echo "bench_on_release: make eco-sources"
if ! make --no-print-directory eco-sources; then
  echo "bench_on_release: FAIL, make eco-sources failed"
  exit 1
fi
for file in "$bench" "$cell_models" "$old_rtl/scioto_bmc.sv" "$new_rtl/scioto_bmc.sv"; do
  if [[ ! -f $file ]]; then
    echo "bench_on_release: FAIL, $file is missing"
    exit 1
  fi
done

# Build the testbench on one RTL folder, in a folder named after it, unless
# that build is newer than every source
build() {
  local name=$1 rtl=$2
  local dir=$work/bench_${rtl//\//_}
  local sources=(macros/*.sv "$cell_models" "$rtl"/*.sv "$bench")
  if [[ -x $dir/obj/bench && -z $(find "${sources[@]}" -newer "$dir/obj/bench" 2>/dev/null) ]]; then
    echo "$name: bench on $rtl is up to date"
    return 0
  fi
  echo "$name: building the bench on $rtl (several minutes)"
  rm -rf "$dir" && mkdir -p "$dir"
  if ! taskset -c "$cpus" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module scioto_bmc_tb \
      --Mdir "$dir/obj" -o bench "${sources[@]}" > "$dir/build.log" 2>&1; then
    echo "$name: build failed, see $dir/build.log"
    tail -5 "$dir/build.log" | sed "s/^/$name:   /"
    return 1
  fi
}

# Run the profile run on one build and give its last BENCH line
run() {
  local name=$1 rtl=$2
  local dir=$work/bench_${rtl//\//_}
  local log=$work/$name.log
  echo "$name: running ${run_args[*]} on $rtl"
  timeout 300 taskset -c "$cpus" "$dir/obj/bench" "${run_args[@]}" > "$log" 2>&1
  echo "$name: exit status $?, $(grep -o 'finish at [0-9.a-z]*' "$log" || echo 'no finish')"
  grep '^BENCH' "$log" | tail -1
}

status=0
build release_1_0 "$old_rtl" || status=1
build release_1_1 "$new_rtl" || status=1
if (( status )); then
  echo "bench_on_release: FAIL, a build failed"
  exit 1
fi

# Require the named check to fail on release 1.0
line=$(run release_1_0 "$old_rtl")
echo "$line"
result=$(echo "$line" | tail -1)
if [[ $result =~ $expected_fail ]]; then
  echo "release_1_0: failed as required"
else
  echo "release_1_0: NOT AS REQUIRED, the last line is not the update rule's failure"
  status=1
fi

# Require the same run to pass on release 1.1
line=$(run release_1_1 "$new_rtl")
echo "$line"
result=$(echo "$line" | tail -1)
if [[ $result == "BENCH PASS" ]] && ! grep -q '^BENCH FAIL' "$work/release_1_1.log"; then
  echo "release_1_1: passed as required"
else
  echo "release_1_1: NOT AS REQUIRED, the run did not pass"
  status=1
fi

if (( status )); then
  echo "bench_on_release: FAIL"
else
  echo "bench_on_release: PASS"
fi
exit $status
