# Runs one SBY task of formal/PROOF.sby in build/formal/PROOF_TASK and judges it: EXPECT pass needs PASS, EXPECT fail needs FAIL with a counterexample.
# usage: bash formal/run_proof.sh PROOF TASK EXPECT "what it checks" RESULTS   (from the project root)
# Anything else, an UNKNOWN, a TIMEOUT or an ERROR included, is a miss, and the script exits 1.
# One line per run is added to RESULTS (a file under build/formal/); sby runs one process at a time (-j 1),
# and ABC and z3 are single-threaded.
set -uo pipefail
proof=$1; task=$2; expect=$3; what=$4; results=$5
workdir=build/formal/${proof}_${task}
mkdir -p build/formal
start=$(date +%s)
sby -f -j 1 -d "$workdir" "formal/$proof.sby" "$task" > "build/formal/${proof}_${task}.log" 2>&1
seconds=$(( $(date +%s) - start ))
status=$(awk 'NR == 1 {print $1}' "$workdir/status" 2>/dev/null)
[ -n "$status" ] || status=ERROR
mode=$(sed -n 's/^mode *//p' "$workdir/config.sby" | head -n 1)
depth=$(sed -n 's/^depth *//p' "$workdir/config.sby" | head -n 1)
timeout=$(sed -n 's/^timeout *//p' "$workdir/config.sby" | head -n 1)
step=$(grep -o 'failed assertion .* step [0-9]*' "$workdir/logfile.txt" 2>/dev/null | head -n 1 | sed 's/.* step //')
trace=$(ls "$workdir"/engine_*/trace.vcd 2>/dev/null | head -n 1)

case "$mode:$status" in
    bmc:PASS)   found="PASS, no counterexample in $depth steps" ;;
    prove:PASS) found="PASS, proved for every depth (inductive invariant)" ;;
    *:FAIL)     found="FAIL, counterexample at step ${step:-?}${trace:+ ($trace)}" ;;
    *:TIMEOUT)  found="UNDECIDED, time-out after ${timeout:-?} s" ;;
    *:UNKNOWN)  found="UNDECIDED, the engine gave no answer" ;;
    *)          found="$status, see $workdir/logfile.txt" ;;
esac

ok=no
if [ "$expect" = pass ] && [ "$status" = PASS ]; then ok=yes; fi
if [ "$expect" = fail ] && [ "$status" = FAIL ] && [ -n "$trace" ] && [ -n "$step" ]; then ok=yes; fi
if [ $ok = yes ]; then verdict=OK; else verdict=MISS; fi

line=$(printf '%-4s %-4s %-11s %-5s expected %-4s  %s  [%s s]  %s' \
    "$verdict" "$proof" "$task" "$mode" "$expect" "$found" "$seconds" "$what")
echo "$line" | tee -a "$results"
[ $ok = yes ]
