#!/usr/bin/env bash
# Sign-off of both levels from a clean build, scheduled for a 15-core machine.
#
#   1. the bank to its GDS, views, parasitics and pictures (LAYOUT_THREADS)
#   2. the bank's sign-off (BANK_JOBS jobs), beside
#      3. the top to its GDS, maps, parasitics and picture (LAYOUT_THREADS),
#      4. then the project's checks on the final netlists (CHECK_THREADS)
#   5. the top's sign-off (TOP_JOBS jobs), once the bank's has passed, since
#      it reads the bank's report
#
# Every count is pinned here, so that a run repeats exactly. At its peak the
# schedule runs BANK_JOBS + LAYOUT_THREADS (or CHECK_THREADS) = 10 threads,
# then TOP_JOBS = 14 alone. Any failure stops the run with a non-zero exit.
# A sign-off verdict other than SIGNOFF PASS is a failure, except SIGNOFF
# OPEN outside a release run: every miss is then on the pending list, the
# run goes on, and it ends with a non-zero exit that names the open levels. The time of each
# step goes to $STEPS_DIR/steps.tsv, each step's output to $STEPS_DIR/NAME.log.
# RELEASE=1 adds the release bars to both sign-off runs. RECORD=1 makes both
# runs renew their rows of runs/signoff.csv, for a change that moves the main
# figures; commit the file, then make the release run. Sign-off refuses to
# record in a release run, so the two switches are never set together.
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
MAKE=${MAKE:-make}
SIGNOFF=${SIGNOFF:-signoff}
LAYOUT_THREADS=4
CHECK_THREADS=4
BANK_JOBS=6
TOP_JOBS=14
RELEASE=${RELEASE:-0}
RECORD=${RECORD:-0}
STEPS_DIR=build/closure
SIGNOFF_OUT=build/signoff
PROJECT_CHECKS=${PROJECT_CHECKS:?the project checks to run}

if [ "$RELEASE" = 1 ] && [ "$RECORD" = 1 ]; then
  echo "signoff: RELEASE=1 and RECORD=1 need runs of their own" >&2
  exit 2
fi
SIGNOFF_FLAGS=""
[ "$RELEASE" = 1 ] && SIGNOFF_FLAGS="--release"
[ "$RECORD" = 1 ] && SIGNOFF_FLAGS="--record"

mkdir -p "$STEPS_DIR"
rm -f "$STEPS_DIR/open.txt"
STEPS="$STEPS_DIR/steps.tsv"
printf 'step\tstart\tend\tseconds\tstatus\n' > "$STEPS"
echo "commit $(git rev-parse HEAD 2>/dev/null || echo none)" > "$STEPS_DIR/commit.txt"
git status --short >> "$STEPS_DIR/commit.txt" 2>/dev/null

# step NAME COMMAND...: runs the command with its output in NAME.log and
# writes its start, end, length and exit status
step() {
  local name=$1; shift
  local start end rc
  start=$(date +%s)
  echo "[$(date -u +%H:%M:%S)] $name: started, log in $STEPS_DIR/$name.log"
  "$@" > "$STEPS_DIR/$name.log" 2>&1
  rc=$?
  end=$(date +%s)
  printf '%s\t%s\t%s\t%s\t%s\n' "$name" "$(date -u -d @"$start" +%FT%TZ)" \
    "$(date -u -d @"$end" +%FT%TZ)" $((end - start)) "$rc" >> "$STEPS"
  echo "[$(date -u +%H:%M:%S)] $name: exit $rc after $((end - start)) s"
  return $rc
}

# signoff_step NAME CONFIG OUT JOBS: a whole sign-off run; SIGNOFF PASS
# passes the step, and SIGNOFF OPEN too outside a release run, noted in
# $STEPS_DIR/open.txt
signoff_step() {
  local name=$1 config=$2 out=$3 jobs=$4
  step "$name" "$SIGNOFF" run "$config" --out "$out" -j "$jobs" $SIGNOFF_FLAGS || return 1
  if tail -n 3 "$STEPS_DIR/$name.log" | grep -q '^SIGNOFF PASS'; then
    return 0
  fi
  if [ -z "$SIGNOFF_FLAGS" ] || [ "$SIGNOFF_FLAGS" = "--record" ]; then
    if tail -n 3 "$STEPS_DIR/$name.log" | grep -q '^SIGNOFF OPEN'; then
      echo "$name: SIGNOFF OPEN, every miss on the pending list" | tee -a "$STEPS_DIR/open.txt"
      return 0
    fi
  fi
  echo "$name: the verdict is not SIGNOFF PASS:"
  tail -n 3 "$STEPS_DIR/$name.log"
  return 1
}

fail() {
  echo "signoff: $1 failed; see $STEPS_DIR/$1.log"
  [ -n "${BANK_PID:-}" ] && kill -- -"$BANK_PID" 2>/dev/null
  exit 1
}

t0=$(date +%s)
step bank-build $MAKE bank rlcrx_bank-spef rlcrx_bank-images THREADS=$LAYOUT_THREADS || fail bank-build

# The bank's sign-off runs in a process group of its own, so that a failure
# elsewhere can stop it with all its tools.
setsid bash -c "$(declare -f step signoff_step); STEPS_DIR=$STEPS_DIR; STEPS=$STEPS; \
  SIGNOFF=$SIGNOFF; SIGNOFF_FLAGS='$SIGNOFF_FLAGS'; \
  signoff_step bank-signoff signoff/rlcrx_bank.toml $SIGNOFF_OUT/rlcrx_bank $BANK_JOBS" &
BANK_PID=$!

step top-build $MAKE rlcrx-backend rlcrx-spef rlcrx-images THREADS=$LAYOUT_THREADS || fail top-build
step project-checks $MAKE $PROJECT_CHECKS CHECK_THREADS=$CHECK_THREADS || fail project-checks

wait "$BANK_PID" || { BANK_PID=""; fail bank-signoff; }
BANK_PID=""
signoff_step top-signoff signoff/rlcrx.toml $SIGNOFF_OUT/rlcrx $TOP_JOBS || fail top-signoff

t1=$(date +%s)
printf 'total\t%s\t%s\t%s\t0\n' "$(date -u -d @"$t0" +%FT%TZ)" "$(date -u -d @"$t1" +%FT%TZ)" $((t1 - t0)) >> "$STEPS"
column -t "$STEPS"
if [ -s "$STEPS_DIR/open.txt" ]; then
  echo "signoff: every project check passed in $((t1 - t0)) s, but not signed off:"
  cat "$STEPS_DIR/open.txt"
  exit 3
fi
echo "signoff: both levels SIGNOFF PASS and every project check passed in $((t1 - t0)) s"
