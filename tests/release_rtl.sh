#!/bin/bash
# RTL of an earlier commit
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 COMMIT FOLDER" >&2
  exit 1
fi
root=$(cd "$(dirname "$0")/.." && pwd)
commit=$1
copy=$2
source "$root/tests/design.sh"

# Write each design file as the commit has it, leaving the working tree alone
mkdir -p "$copy/rtl"
count=0
while read -r file; do
  git -C "$root" show "$commit:$file" > "$copy/$file"
  count=$((count + 1))
done < <(design_list "$design_file" files)
echo "release RTL: $count files of $commit in $copy/rtl"
