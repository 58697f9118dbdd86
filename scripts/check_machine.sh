#!/usr/bin/env bash
# What the flow needs of the machine, checked before `make signoff` empties
# its folder, so that a missing tool, library or memory stops the run at
# once rather than hours in, at the stage that needs it.
#
#   check_machine.sh MEMORY_KB JEMALLOC PYTHON
#
# MEMORY_KB is the memory and swap together that the detailed route and
# the ECO need; JEMALLOC the allocator they preload; PYTHON the interpreter
# with the KLayout module that streams the GDS. Every item is checked and
# each one missing is named; the exit status is 1 if any is.
set -u
need_kb=$1
jemalloc=$2
python=$3
failed=0
miss() {
  echo "machine check: $1"
  failed=1
}

for tool in yosys openroad sta signoff; do
  command -v "$tool" > /dev/null || miss "$tool is not installed"
done
[ -e "$jemalloc" ] || miss "$jemalloc is missing (apt-get install libjemalloc2)"
"$python" -c "import klayout.db" 2> /dev/null || miss "$python has no KLayout module (set PYTHON_EXE)"
[ -d "${FLOW_HOME:-}/platforms/asap7" ] || miss "\$FLOW_HOME/platforms/asap7 is missing (FLOW_HOME is '${FLOW_HOME:-}')"
have_kb=$(awk '/^(MemTotal|SwapTotal):/ {total += $2} END {print total + 0}' /proc/meminfo)
if [ "$have_kb" -lt "$need_kb" ]; then
  miss "$have_kb kB of memory and swap together, the detailed route needs $need_kb kB"
fi

if [ "$failed" -ne 0 ]; then
  echo "machine check: FAIL"
  exit 1
fi
echo "machine check: PASS ($have_kb kB of memory and swap, $need_kb kB needed)"
