#!/usr/bin/env bash
set -euo pipefail

stamps=$1
shift

md5sum -- "$@" | while read -r hash source; do
  stamp=$stamps/$source.md5
  if [[ ! -e $stamp ]]; then
    # A first stamp takes its file's date, so existing products are judged by dates once, as before.
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
    touch -r "$source" "$stamp"
  elif [[ $(< "$stamp") != "$hash" ]]; then
    echo "$hash" > "$stamp"
  fi
done
