#!/bin/sh
# A rebuilt final DEF against the checksum of its release: release_def.sh RECORD DEF
set -u

record=$1
def=$2

expected=$(grep -v '^#' "$record" 2>/dev/null | awk 'NF { print $1; exit }')
if [ -z "$expected" ]; then
  echo "FAIL check-release-def: no checksum in $record"
  exit 1
fi
if [ ! -s "$def" ]; then
  echo "FAIL check-release-def: no layout $def"
  exit 1
fi

actual=$(sha256sum "$def" | cut -d ' ' -f 1)
if [ "$actual" != "$expected" ]; then
  echo "FAIL check-release-def: $def differs from the release, sha256 $actual against $expected"
  exit 1
fi
echo "PASS check-release-def: $def is the release layout, sha256 $actual"
