#!/usr/bin/env bash
# Stands in for verilator on PATH while the CI testbenches are built for line
# coverage. Each simulation binary is instrumented and replaced by a small
# script that gives every run its own coverage file and logs its exit status.
set -u

real=${COVERAGE_VERILATOR:?COVERAGE_VERILATOR must name the real verilator}
data=${COVERAGE_DATA:?COVERAGE_DATA must name the folder of coverage files}

binary=no
for argument in "$@"; do
  [ "$argument" = --binary ] && binary=yes
done
if [ $binary = no ]; then
  exec "$real" "$@"
fi

"$real" "$@" --coverage-line || exit $?

# BINARY PATH
folder=obj_dir
name=
top=
previous=
for argument in "$@"; do
  case $previous in
    -Mdir) folder=$argument ;;
    -o) name=$argument ;;
    --top-module) top=$argument ;;
  esac
  previous=$argument
done
[ -n "$name" ] || name=V$top
case $name in
  /*) program=$name ;;
  *) program=$folder/$name ;;
esac
[ -x "$program" ] || { echo "coverage_verilator: no binary at $program"; exit 1; }

# A second build call for a testbench that is up to date finds the run script
# in place of the binary, and wrapping it again would make it call itself.
if [ "$(head -c 9 "$program")" = '#!/bin/sh' ]; then
  exit 0
fi

# RUN SCRIPT
# The label names the testbench build by its folder under the build root.
program=$(realpath "$program")
mkdir -p "$data"
data=$(realpath "$data")
label=${program#"$(realpath "${COVERAGE_BUILD:-.}")"/}
stem=$(printf '%s' "$label" | tr '/' '.')

mv "$program" "$program.instrumented"
cat > "$program" <<EOF
#!/bin/sh
file=\$(mktemp "$data/$stem.XXXXXX") || exit 1
"$program.instrumented" "\$@" +verilator+coverage+file+"\$file"
status=\$?
echo "\$status \$file $label" >> "$data/runs.txt"
exit \$status
EOF
chmod +x "$program"
