#!/usr/bin/env bash
# usage: sim/delay_gen/planted.sh BUILD_DIR UNIT_VECTORS WALKER_VECTOR_ROOT
set -u

out=$1
unit_vectors=$2
walker_vectors=$3
rm -rf "$out"
mkdir -p "$out"

# Each bug is planted in a copy of one file, and its testbench must report
# a mismatch. testbench@file@expression@what the bug does
bugs=(
  "unit@rtl/slice/delay_gen.sv@s/rx_full <= rx_count >= 4'(QUADS - 1);/rx_full <= rx_count >= 4'(QUADS);/@receive full flag one entry late"
  "unit@rtl/slice/delay_gen.sv@s/store\[setup_count\[2:0\]\] <= setup_data/store[{setup_count[0], setup_count[2:1]}] <= setup_data/@walker words stored in lane order"
  "unit@rtl/slice/delay_gen.sv@s/TAU_BITS'(emit_d\[lane\]);/TAU_BITS'(emit_d[lane]) + TAU_BITS'(1);/@receive distance one step long"
  "unit@rtl/slice/apod_gen.sv@s/remaining == 9'd1)/remaining == 9'd2)/@apodization segment one depth short"
  "walker2@rtl/slice/delay_walker.sv@s/assign pair_taken = advance \&\& init_step \&\& position == 3'd7;/assign pair_taken = advance \&\& init_step \&\& position == 3'd6;/@pair taken a clock before the last read"
  "walker2@rtl/slice/delay_walker.sv@s/assign extra_slot = advance \&\& /assign extra_slot = running \&\& /@retry slot flagged in held clocks"
  "walker2@rtl/slice/delay_walker.sv@s/shift = step_next ? triple : /shift = step_next ? offset : /@prediction loses part of the accepted step"
  "walker4@rtl/slice/delay_walker.sv@s/O_BITS'(k - WINDOW - 1)/O_BITS'(k - WINDOW)/@accepted root one step high"
)

unit_sources="rtl/slice/slice_pkg.sv rtl/slice/apod_gen.sv rtl/slice/delay_walker.sv
              rtl/slice/delay_gen.sv sim/delay_gen/tb_delay_gen.sv"
walker_sources="rtl/slice/slice_pkg.sv rtl/slice/delay_walker.sv sim/delay_gen/tb_delay_walker.sv"

run_bug() {
  index=$1
  IFS='@' read -r bench file expression label <<<"${bugs[$index]}"
  dir=$out/$index
  mkdir -p "$dir/$(dirname "$file")"
  sed -e "$expression" "$file" > "$dir/$file"
  if cmp -s "$file" "$dir/$file"; then
    echo "bug $index ($label): the expression changed nothing in $file"
    return 1
  fi
  case $bench in
    unit) sources=$unit_sources; top=tb_delay_gen; window=2; options="" ;;
    walker*) sources=$walker_sources; top=tb_delay_walker; window=${bench#walker}
             options="-GWINDOW=$window" ;;
  esac
  list=""
  for source in $sources; do
    if [ "$source" = "$file" ]; then list="$list $dir/$file"; else list="$list $source"; fi
  done
  # shellcheck disable=SC2086
  if ! verilator --binary -j 2 -Wno-fatal -Wno-UNUSEDPARAM --top-module "$top" $options \
       -Mdir "$dir/obj" -o tb $list > "$dir/build.log" 2>&1; then
    echo "bug $index ($label): the copy did not build"
    return 1
  fi
  if [ "$bench" = unit ]; then
    timeout 300 "$dir/obj/tb" +vectors="$unit_vectors" +stall=60 > "$dir/test.log" 2>&1
  else
    cp -r "$walker_vectors/w$window" "$dir/vectors"
    timeout 300 sim/delay_gen/run.sh "$dir/obj/tb" "+hold=30 +gap=20" "$dir/vectors" \
      > "$dir/test.log" 2>&1
  fi
  if grep -qE '^PASS|, 0 failed;' "$dir/test.log"; then
    echo "bug $index ($label): NOT caught"
    return 1
  fi
  first='^(MISMATCH|STEP|SLOT|CONTROL)|no quad for|time-out'
  if ! grep -qE "$first" "$dir/test.log"; then
    echo "bug $index ($label): the testbench stopped without a comparison failure"
    tail -n 5 "$dir/test.log"
    return 1
  fi
  echo "bug $index ($label): caught, $(grep -m1 -E "$first" "$dir/test.log" | cut -c1-90)"
}

pids=()
for index in "${!bugs[@]}"; do
  run_bug "$index" > "$out/result_$index.txt" 2>&1 &
  pids+=($!)
done
status=0
for index in "${!pids[@]}"; do
  wait "${pids[$index]}" || status=1
  cat "$out/result_$index.txt"
done
caught=$(grep -c ': caught' "$out"/result_*.txt | awk -F: '{ sum += $2 } END { print sum }')
echo "$caught of ${#bugs[@]} planted bugs caught"
exit $status
