#!/usr/bin/env bash
# ====================================================================
# run.sh: check both Murphi models and their broken variants
# ====================================================================

set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
work="${MODEL_WORK:-$(mktemp -d)}"
mkdir -p "$work"

if ! command -v rumur >/dev/null 2>&1; then
  echo "run.sh: rumur not found (Debian package rumur)" >&2
  exit 1
fi

cflags="-O2"
if [ "$(uname -m)" = "x86_64" ]; then
  cflags="$cflags -mcx16"
fi

failures=0

# --------------------------------------------------------------------
# Build and run one model
# --------------------------------------------------------------------

# check NAME MODEL VARIANT THREADS DEADLOCK
check() {
  local name="$1" model="$2" variant="$3" threads="$4" deadlock="$5"
  local source="$work/$name.m"

  rm -f "$work/$name" "$work/$name.c" "$work/$name.log"
  sed "s/^\(  BROKEN *: \)0;/\1$variant;/" "$here/$model" > "$source"
  if ! grep -q "^  BROKEN *: $variant;" "$source"; then
    echo "$name: variant switch not found in $model" >&2
    return 1
  fi

  # Each step returns on error by hand, because set -e is off in a
  # function that is called from a condition.
  rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
    --pack-state off "$source" --output "$work/$name.c" || return 1
  # shellcheck disable=SC2086
  cc $cflags -o "$work/$name" "$work/$name.c" -lpthread || return 1

  local status=0
  timeout 600 "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  return $status
}

summary() {
  grep -E "states, .* rules fired" "$1" | tail -n 1 | sed 's/^[[:space:]]*//'
}

# --------------------------------------------------------------------
# Models
# --------------------------------------------------------------------

for model in svx_messages svx_merge_pipeline; do
  deadlock="stuck"
  if [ "$model" = "svx_merge_pipeline" ]; then
    deadlock="stuttering"
  fi

  start=$(date +%s)
  status=0
  check "$model" "$model.m" 0 4 "$deadlock" || status=$?
  elapsed=$(( $(date +%s) - start ))

  if [ "$status" -eq 0 ] && grep -q "No error found" "$work/$model.log"; then
    echo "PASS $model: $(summary "$work/$model.log") (${elapsed} s with the build)"
  else
    echo "FAIL $model: status $status, log $work/$model.log"
    grep -m 3 -E "failed|deadlock|not hit" "$work/$model.log" 2>/dev/null || true
    failures=$((failures + 1))
  fi
done

# --------------------------------------------------------------------
# Broken variants
# --------------------------------------------------------------------

# Every variant must fail with its own message. One thread keeps the
# first error found the same from run to run.
variants=(
  "svx_messages 1 ownership: bank opened while an engine still holds it"
  "svx_messages 2 ownership: free bank held by no engine"
  "svx_messages 3 ownership: free bank held by no engine"
  "svx_messages 4 deadlock"
  "svx_messages 5 framing: streams at most two events apart"
  "svx_messages 6 ownership: joined a bank that no event holds"
  "svx_messages 7 order: empty word after requests"
  "svx_messages 8 order: new event before the closing word"
  "svx_messages 9 data: window of the event never requested"
  "svx_merge_pipeline 1 data: drained entry differs from the union"
  "svx_merge_pipeline 2 stale: merged an entry not written by this event"
  "svx_merge_pipeline 3 data: window never drained"
  "svx_merge_pipeline 4 stale: merged an entry not written by this event"
  "svx_merge_pipeline 5 deadlock"
)

for line in "${variants[@]}"; do
  read -r model variant message <<< "$line"
  deadlock="stuck"
  if [ "$model" = "svx_merge_pipeline" ]; then
    deadlock="stuttering"
  fi

  name="${model}_broken$variant"
  status=0
  check "$name" "$model.m" "$variant" 1 "$deadlock" || status=$?

  if [ "$status" -ne 0 ] && grep -q -F "$message" "$work/$name.log" 2>/dev/null; then
    echo "PASS $name fails as expected: $message"
  else
    echo "FAIL $name: expected \"$message\", status $status, log $work/$name.log"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "$failures check(s) failed, logs in $work"
  exit 1
fi
echo "all model checks passed"
