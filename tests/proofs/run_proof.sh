#!/bin/bash
# Run one proof
set -u

folder=$1
top=$2
engine=$3
seconds=$4
start=$5
shift 5

# Start from zeros, or let every register without an initial value start anywhere
case "$start" in
  zero) start_command="setundef -zero -init" ;;
  any) start_command="" ;;
  *) echo "proof $top: FAIL, unknown start '$start'"; exit 2 ;;
esac

# Prove by property-directed reachability, or by k-induction of the given depth
case "$engine" in
  pdr) engine_line="abc pdr"; depth=20 ;;
  induction:*) engine_line="smtbmc yices"; depth=${engine#induction:} ;;
  *) echo "proof $top: FAIL, unknown engine '$engine'"; exit 2 ;;
esac

# Take every source by its full path, since the prover runs in a folder of its own
files=""
for file in "$@"; do
  case "$file" in
    -*) files="$files $file" ;;
    *) files="$files $(realpath "$file")" ;;
  esac
done
check=$(realpath "$(dirname "$0")/proof_check.v")

mkdir -p "$folder"
rm -rf "${folder:?}/$top" "$folder/$top.sby"

# Turn each clock gate into an enable of the registers behind it, which is exact while scan_en is 0, and
# refuse a model in which a latch is left or the clock still reaches logic. Only the gate model's latch
# has its unassigned phase dropped. No register takes an enable or a synchronous reset before the gates
# are turned, since the turned gate would then not hold them.
cat > "$folder/$top.sby" <<EOF
[options]
mode prove
depth $depth
timeout $seconds

[engines]
$engine_line

[script]
read_verilog -formal $check
read_slang --ignore-assertions $files --top $top
hierarchy -top $top
proc
opt_expr -mux_undef a:src=*icg_model.sv*
flatten
memory -nomap
memory_map
opt -fast -nodffe -nosdff
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
async2sync
opt -fast
formalff -clk2ff
opt_clean
select -assert-none w:clk %co1 c:* %i
select -assert-count 1 t:\$assert
$start_command
EOF

echo "proof $top: $engine_line, depth $depth, at most $seconds s, start $start"
begin=$(date +%s)
(cd "$folder" && sby -f "$top.sby") > "$folder/$top.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - begin ))
grep -E 'summary: (engine|counterexample|  failed)|successful proof|returned' "$folder/$top.log" \
  | sed 's/^SBY *[0-9:]* */  /' | sort -u
verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$folder/$top.log" | tail -1)

if [ "$verdict" = PASS ] && [ $status -eq 0 ]; then
  echo "proof $top: PASS, proved in $elapsed s"
  exit 0
elif [ "$verdict" = FAIL ]; then
  echo "proof $top: FAIL, counterexample found in $elapsed s"
  exit 1
else
  grep -m 3 -i 'error' "$folder/$top.log"
  echo "proof $top: FAIL, no proof after $elapsed s (${verdict:-no verdict}, exit $status)"
  exit 2
fi
