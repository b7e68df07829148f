#!/usr/bin/env bash
# Simulation entry for the project's own tests.
#   tools/sim.sh build DIR TOP SOURCES...   compile a two-state simulator into DIR (Verilator options)
#   tools/sim.sh run DIR [PLUSARGS...]      run what DIR holds
#   tools/sim.sh four DIR TOP SOURCES...    compile and run at once in four states; +plusargs may follow
set -euo pipefail
command=$1
dir=$2
shift 2
case $command in
  build)
    top=$1
    shift
    mkdir -p "$dir"
    poppy verilate --binary --timing -j "${THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style \
      -Mdir "$dir" --top-module "$top" -o sim "$@" > "$dir/build.log" 2>&1 \
      || { tail -40 "$dir/build.log"; exit 1; }
    ;;
  run)
    "$dir/sim" "$@"
    ;;
  four)
    top=$1
    shift
    mkdir -p "$dir"
    cd "$dir"
    poppy sim --top "$top" --threads "${THREADS:-2}" "$@"
    ;;
  *)
    echo "sim.sh: unknown command $command" >&2
    exit 2
    ;;
esac
