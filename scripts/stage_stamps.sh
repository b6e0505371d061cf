#!/bin/sh
# Keeps a flow's results keyed on the content of each stage's inputs.
# ORFS decides by file dates, and a fresh checkout dates every file anew.
# Usage: stage_stamps.sh RESULTS_DIR STAGE=PREFIX:FILE... ...
# Stages are given in flow order. Where a stage's inputs differ from the
# last run, its results and every later stage's are removed; the inputs are
# then dated 2000 and the results left 2001, so that make keeps them. With
# STAGE_STAMPS_SEED=1 the stamps are written for the results as they are.
set -eu
results=$1
shift
stamps=$results/stamps
mkdir -p "$stamps"

stale=0
prefixes=""
for stage in "$@"; do
  name=${stage%%=*}
  rest=${stage#*=}
  prefix=${rest%%:*}
  files=$(printf '%s' "${rest#*:}" | tr ',' ' ')
  prefixes="$prefixes $prefix"
  # A file that does not exist yet (another level's view, say) enters the
  # digest by name, so that the stage is run again once it is there.
  present=""
  missing=""
  for file in $files; do
    if [ -e "$file" ]; then
      present="$present $file"
    else
      missing="$missing $file"
    fi
  done
  digest=none
  if [ -n "$files" ]; then
    # shellcheck disable=SC2086
    digest=$({ [ -z "$present" ] || cat $present; [ -z "$missing" ] || echo "missing:$missing"; } | sha256sum | cut -d' ' -f1)
  fi
  if [ "${STAGE_STAMPS_SEED:-0}" = 1 ]; then
    :
  elif [ "$stale" -eq 0 ] && [ "$(cat "$stamps/$name" 2>/dev/null)" != "$digest" ]; then
    stale=1
    echo "stage_stamps: $name inputs changed, removing its results and later ones"
  fi
  if [ "$stale" -eq 1 ]; then
    rm -f "$results/$prefix"*
  fi
  echo "$digest" > "$stamps/$name"
  if [ -n "$present" ]; then
    # shellcheck disable=SC2086
    touch -d @946684800 $present
  fi
done

# Results in flow order, a second apart, after the files of no stage. The
# dates are fixed, so that a level whose inputs another level shares keeps
# its results newer than those inputs whichever level ran last.
find "$results" -maxdepth 1 -type f -exec touch -d @978307200 {} +
stamp=978310800
for prefix in $prefixes; do
  for file in "$results/$prefix"*; do
    [ -e "$file" ] || continue
    touch -d "@$stamp" "$file"
    stamp=$((stamp + 1))
  done
done
