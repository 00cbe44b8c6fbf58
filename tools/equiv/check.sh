#!/bin/bash
set -u

name=$1
netlist=$2
here=$(dirname "$0")
# EQUIV_AGAINST names, for the PASS and FAIL lines, what the netlist is proved against
# where that is not the RTL of the work tree.
against=${EQUIV_AGAINST:+ with $EQUIV_AGAINST}

fail() {
  echo "FAIL  equivalence of the $name netlist $netlist$against: $*"
  exit 1
}

[ -n "$EQUIV_DIR" ] || fail "no working folder"
work=$EQUIV_DIR/$name

# FOLDERS

# The checker refuses paths through a symbolic link and inputs in its working folder, so
# the job runs in the real folder with its inputs one level below.
[ "$(realpath -m "$work")" = "$work" ] || fail "$work is not a real path"
rm -rf "$work"
mkdir -p "$work/in" || fail "cannot make $work/in"
cp "$EQUIV_REFERENCE/ref.v" "$EQUIV_REFERENCE/ref.v.boxes" "$work/in/" || fail "no reference in $EQUIV_REFERENCE"

[ -n "$EQUIV_LIBS" ] || fail "no libraries"
for library in $EQUIV_LIBS; do
  [ -f "$library" ] || fail "no library $library"
done
[ -f "$EQUIV_HINTS/hints.lec" ] || fail "no synthesis stages in '$EQUIV_HINTS'"
[ -f "$netlist" ] || fail "no netlist"

# NETLIST COPY

removals=()
for port in $EQUIV_REMOVE_PORTS; do
  removals+=(--remove-port "$port")
done
python3 "$here/prepare_netlist.py" "$netlist" "$work/in/net.v" "${removals[@]}" \
  --bypass-latch "$EQUIV_LOCKUP_CELL" || fail "no netlist copy"

# JOB

liberty=$(printf "'%s', " $EQUIV_LIBS)
clocks=$(printf "%s, " $EQUIV_CLOCKS)
# EQUIV_JOB names another template beside this script (job.yaml.in unless told), and
# EQUIV_RESET and EQUIV_RESET_CYCLES fill the reset of one that has them.
template=$here/${EQUIV_JOB:-job.yaml.in}
[ -f "$template" ] || fail "no job template $template"
sed -e "s|@TOP@|$EQUIV_TOP|" \
    -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@CLOCKS@|${clocks%, }|" \
    -e "s|@CONSTANTS@|$EQUIV_CONSTANTS|" \
    -e "s|@HINTS@|$EQUIV_HINTS|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET|" \
    -e "s|@RESET@|${EQUIV_RESET:-}|" \
    -e "s|@RESET_CYCLES@|${EQUIV_RESET_CYCLES:-}|" \
    "$template" > "$work/job.yaml" || fail "no job file"
if grep -q '@[A-Z]*@' "$work/job.yaml"; then
  fail "job file left with a blank field"
fi

# PROOF

# The wall budget is the checker's own; the time-out behind it catches a run that hangs.
start=$SECONDS
(cd "$work" && timeout $((EQUIV_BUDGET + 300)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -n 1)
seconds=$((SECONDS - start))
if [ $status -eq 0 ] && [[ $verdict == "Verdict: EQUIVALENT (exit 0)"* ]]; then
  echo "PASS  equivalence of the $name netlist $netlist$against in $seconds s: ${verdict#Verdict: }"
  exit 0
fi
tail -n 20 "$work/eqcheck.out"
fail "exit $status after $seconds s, ${verdict:-no verdict}"
