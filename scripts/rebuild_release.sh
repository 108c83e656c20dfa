#!/bin/bash
# usage: scripts/rebuild_release.sh COMMIT FOLDER [SUMS [TARGETS]]
# Builds the layouts of both revisions of a committed release into FOLDER, from
# that commit's files alone, and compares them with the release's sums.
set -euo pipefail

commit=$1
folder=$(realpath -m "$2")
sums=${3:+$(realpath "$3")}
targets=${4:-layout layout-revb}
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)

git -C "$root" rev-parse --verify --quiet "$commit^{commit}" > /dev/null || { echo "rebuild: no commit $commit"; exit 2; }
rm -rf "$folder"
mkdir -p "$folder/source" "$folder/build"
git -C "$root" archive "$commit" | tar -x -C "$folder/source"

# the thread count is part of the recipe: the placer and router give the same
# bytes only for the same count
make -C "$folder/source" --no-print-directory $targets BUILD="$folder/build" THREADS=8

if [[ -n $sums ]]; then
    grep -v '^#' "$sums" | (cd "$folder/build" && sha256sum --strict -c -)
fi
