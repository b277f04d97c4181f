#!/usr/bin/env bash
# Packages that the checks need and the machine image may lack
set -euo pipefail

packages=()
command -v make >/dev/null || packages+=(make)
command -v git >/dev/null || packages+=(git)
command -v rsync >/dev/null || packages+=(rsync)
command -v patch >/dev/null || packages+=(patch)
command -v python3 >/dev/null || packages+=(python3 python3-pip)

if [ ${#packages[@]} -gt 0 ]; then
  export DEBIAN_FRONTEND=noninteractive
  apt-get update -q
  apt-get install -y -q "${packages[@]}"
fi

# the reference model's one import, for whichever python3 is first on PATH
python3 -c 'import numpy' 2>/dev/null || python3 -m pip install -q numpy || \
  python3 -m pip install -q --break-system-packages numpy

# KLayout's module for the GDS comparison, in the interpreter that runs it
python="${PYTHON_EXE:-python3}"
"$python" -c 'import klayout.db' 2>/dev/null || "$python" -m pip install -q klayout || \
  "$python" -m pip install -q --break-system-packages klayout

# The design tools and the kit come with the machine, and no package gives them. The first CI
# step (make check-tools) fails on any that is missing, so the run still reports every step.
if [ -z "${FLOW_HOME:-}" ]; then
  echo "install: FLOW_HOME is not set; the layout steps will fail" >&2
fi
