#!/usr/bin/env bash
# Stamp of a stage from its input files and settings: stamp.sh STAMP SETTINGS FILE...
set -euo pipefail

stamp=$1
settings=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd -P)
stage=$(basename "$stamp" .sha256)
kept=$stamp.kept

if [ $# -eq 0 ]; then
  echo "stamp: $stage has no input files" >&2
  exit 1
fi
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: $stage: input $file is missing" >&2
    exit 1
  fi
done

# The stamp holds the digest, then the list it was taken from. Paths are taken from the checkout's
# root, so that a checkout elsewhere gives the same digest.
files=$(sha256sum -- "$@" | sed "s|  $root/|  |")
list=$(printf '%s\nsettings  %s' "$files" "${settings//"$root"\//}")
digest=$(printf '%s\n' "$list" | sha256sum | cut -d' ' -f1)
held() { head -n 1 "$1"; }

# make -n and -q run this too, to show what a run would redo. They keep the stamp that the last
# real run saw, so that a change tried with -n and then undone redoes nothing.
flags=${MAKEFLAGS:-}
flags=${flags%% *}
dry=0
case $flags in -*) ;; *[nq]*) dry=1 ;; esac

# Name what changed since the stamp given
report() {
  local changed
  changed=$(diff <(tail -n +2 "$1") <(printf '%s\n' "$list") |
    sed -n -e 's/^> settings  .*/settings/p' -e 's/^> [0-9a-f]\{64\}  //p' | paste -sd' ' -) || true
  echo "stamp: $stage changed: ${changed:-fewer inputs}"
}

# The stamp that the last real run saw: the one kept by make -n, or else the stamp
seen=$stamp
if [ -f "$kept" ]; then
  seen=$kept
fi
if [ -f "$seen" ] && [ "$(held "$seen")" = "$digest" ]; then
  if [ "$seen" = "$kept" ]; then
    mv -f "$kept" "$stamp"
  fi
  exit 0
fi

if [ -f "$seen" ]; then
  report "$seen"
else
  echo "stamp: $stage is new"
fi
if [ $dry -eq 0 ]; then
  rm -f "$kept"
elif [ -f "$stamp" ] && [ ! -f "$kept" ]; then
  cp -p "$stamp" "$kept"
fi

# The stamp is rewritten only on a change, so that its date moves only then
if [ ! -f "$stamp" ] || [ "$(held "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n%s\n' "$digest" "$list" > "$stamp.tmp"
  mv "$stamp.tmp" "$stamp"
fi
