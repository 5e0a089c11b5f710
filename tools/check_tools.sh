#!/bin/bash
set -u

if [ "$#" -eq 0 ]; then
  echo "check_tools.sh: no tool named" >&2
  exit 2
fi

missing=0
for tool in "$@"; do
  if location=$(command -v "$tool"); then
    echo "found $tool: $location"
  else
    echo "missing tool: $tool" >&2
    missing=$((missing + 1))
  fi
done

if [ "$missing" -gt 0 ]; then
  echo "$missing of $# required tools missing" >&2
  exit 1
fi
