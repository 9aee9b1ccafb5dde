#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and check the alignment protocol models
# ----------------------------------------------------------------------------
set -u

HERE=$(cd "$(dirname "$0")" && pwd)
WORK=/var/cache/ctt/murphi
LIMIT=300
THREADS=4
STATUS=0
mkdir -p "$WORK"

command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found" >&2; exit 2; }

# ----------------------------------------------------------------------------
# Build and run one model variant
# ----------------------------------------------------------------------------
# check NAME SOURCE EXPECT [sed expressions]
# EXPECT is "pass" or the text of the error that the run must report.
check() {
  name=$1
  source=$2
  expect=$3
  shift 3
  model="$WORK/$name.m"
  if [ $# -gt 0 ]; then
    sed "$@" "$source" > "$model"
  else
    cp "$source" "$model"
  fi
  if ! rumur --quiet --threads $THREADS --pack-state off "$model" --output "$WORK/$name.c" \
      || ! cc -O2 -mcx16 -o "$WORK/$name" "$WORK/$name.c" -lpthread; then
    echo "FAIL $name: build"
    STATUS=1
    return
  fi
  start=$(date +%s)
  timeout $LIMIT "$WORK/$name" > "$WORK/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$WORK/$name.log" | cut -d' ' -f1)
  if [ $code -eq 124 ]; then
    echo "FAIL $name: not finished in $LIMIT s"
    STATUS=1
  elif [ "$expect" = pass ]; then
    if [ $code -eq 0 ] && grep -q 'No error found' "$WORK/$name.log"; then
      echo "PASS $name: ${states:-?} states, $seconds s"
    else
      echo "FAIL $name: $(grep -m1 -A2 'error trace for the error' "$WORK/$name.log" | tail -1)"
      STATUS=1
    fi
  else
    if [ $code -ne 0 ] && grep -A2 'error trace for the error' "$WORK/$name.log" | grep -qF "$expect"; then
      echo "PASS $name: fails as expected ($expect), ${states:-?} states, $seconds s"
    else
      echo "FAIL $name: expected a failure '$expect'"
      STATUS=1
    fi
  fi
}

# ----------------------------------------------------------------------------
# Link protocol
# ----------------------------------------------------------------------------
LINK="$HERE/link_protocol.m"
check link_protocol "$LINK" pass
check link_protocol_two_events "$LINK" pass \
  -e 's/^\(  EVENT_BUDGET *\): 1;/\1: 2;/' \
  -e 's/^\(  OFFSET_MAX *\): 2;/\1: 0;/'
check link_delay_early "$LINK" 'lane rejoins within the limit' \
  -e 's/^\(  RELEASE_DELAY *\): 5;/\1: 4;/'
check link_delay_late "$LINK" 'no fill error' \
  -e 's/^\(  RELEASE_DELAY *\): 5;/\1: 7;/'
check link_rejoin_at_once "$LINK" 'lane rejoins within the limit' \
  -e 's/^\(  REJOIN_LIMIT *\): 1;/\1: 0;/'
check link_short_core_reset "$LINK" 'entry shown present before it is ever written' \
  -e 's/^\(  CORE_RESET_TICKS *\): 8;/\1: 2;/'

# ----------------------------------------------------------------------------
# Buffer pipeline, release 1.1
# ----------------------------------------------------------------------------
BUFFER="$HERE/buffer_pipeline.m"
CHECK_OFF='s/^\(  REPLACED_CHECK *\): true;/\1: false;/'
ABOVE='s/^\(  DELAY_ABOVE *\): 0;/\1: 4;/'
WIDEN_LOW='s/^\(  WIDEN_LOW *\): 0;/\1: 1;/'
WIDEN_HIGH='s/^\(  WIDEN_HIGH *\): 0;/\1: 1;/'

check buffer_pipeline "$BUFFER" pass
check buffer_above "$BUFFER" pass -e "$ABOVE"
check buffer_above_no_check "$BUFFER" 'no good frame with an unsafe capture' \
  -e "$ABOVE" -e "$CHECK_OFF"

# The check fires at floor(T) + 55 up to offset 1 - phase, and is silent
# above it.  Phase 3 has no firing offset in the explored range.
for phase in 0 1 2 3; do
  first="s/^\(  PHASE_FIRST *\): 0;/\1: $phase;/"
  final="s/^\(  PHASE_LAST *\): 3;/\1: $phase;/"
  check buffer_low_phase$phase "$BUFFER" 'failed' -e "$first" -e "$final" -e "$WIDEN_LOW"
  edge=$((1 - phase))
  if [ $phase -lt 3 ]; then
    check buffer_high_phase$phase "$BUFFER" 'no replaced-word error inside the window' \
      -e "$first" -e "$final" -e "$WIDEN_HIGH" \
      -e "s/^\(  ARRIVAL_FIRST *\): -1;/\1: $edge;/" \
      -e "s/^\(  ARRIVAL_LAST *\): 4;/\1: $edge;/"
    check buffer_high_clear_phase$phase "$BUFFER" pass \
      -e "$first" -e "$final" -e "$WIDEN_HIGH" \
      -e "s/^\(  ARRIVAL_FIRST *\): -1;/\1: $((edge + 1));/"
  else
    check buffer_high_clear_phase$phase "$BUFFER" pass -e "$first" -e "$final" -e "$WIDEN_HIGH"
  fi
done

# ----------------------------------------------------------------------------
# Buffer pipeline, release 1.0
# ----------------------------------------------------------------------------
check buffer_release10 "$BUFFER" pass -e "$CHECK_OFF"
for phase in 0 1 2 3; do
  first="s/^\(  PHASE_FIRST *\): 0;/\1: $phase;/"
  final="s/^\(  PHASE_LAST *\): 3;/\1: $phase;/"
  check buffer_release10_low_phase$phase "$BUFFER" 'failed' \
    -e "$CHECK_OFF" -e "$first" -e "$final" -e "$WIDEN_LOW"
  check buffer_release10_high_phase$phase "$BUFFER" 'failed' \
    -e "$CHECK_OFF" -e "$first" -e "$final" -e "$WIDEN_HIGH"
done

exit $STATUS
