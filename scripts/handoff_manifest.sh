#!/usr/bin/env bash
# Manifest of the hand-off folder: file, level, corner or mode, sha256
set -euo pipefail

folder=$1
shift

commit=$(git describe --always --dirty --abbrev=12 2>/dev/null || echo unknown)
echo "# hand-off of slv_tile and slv_cluster (ECO revision, release 1.2), written at commit $commit"
printf '%-34s %-12s %-6s %s\n' file level view sha256

for path in "$@"; do
  if [ ! -s "$path" ]; then
    echo "MANIFEST FAIL: $path is missing or empty" >&2
    exit 1
  fi
  name=${path#"$folder"/}
  level=${name%%/*}
  case $name in
    *_slow.lib) view=SS ;;
    *_typ.lib) view=TT ;;
    *_fast.lib) view=FF ;;
    *_func.sdc) view=func ;;
    *_shift.sdc) view=shift ;;
    *.gds | *.lef | *.v | *.spef) view=all ;;
    *)
      echo "MANIFEST FAIL: no view known for $name" >&2
      exit 1
      ;;
  esac
  printf '%-34s %-12s %-6s %s\n' "$name" "$level" "$view" "$(sha256sum "$path" | cut -d' ' -f1)"
done
