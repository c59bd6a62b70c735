#!/usr/bin/env bash
# Patched copy of the committed tree
set -euo pipefail

fail() {
    echo "apply: FAIL: $*" >&2
    exit 1
}

[[ $# -eq 1 && -n $1 ]] || fail "usage: eco/apply.sh DEST"
dest=$1

# Find the repository from the script, not from the caller
eco_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd -P)
repo=$(git -C "$eco_dir" rev-parse --show-toplevel) || fail "$eco_dir is not inside a git repository"
patches=("$eco_dir/two_entry_allocation.patch")
[[ -f ${patches[0]} ]] || fail "missing ${patches[0]}"
if [[ -f $eco_dir/two_entry_allocation_bench.patch ]]; then
    patches+=("$eco_dir/two_entry_allocation_bench.patch")
fi

# Refuse a folder that holds anything, to avoid mixing two trees
if [[ -e $dest ]]; then
    [[ -d $dest ]] || fail "$dest exists and is not a folder"
    [[ -z $(ls -A "$dest") ]] || fail "$dest is not empty"
fi
mkdir -p "$dest"
dest=$(cd "$dest" && pwd -P)

# Export the committed tree
commit=$(git -C "$repo" rev-parse HEAD)
echo "apply: exporting $commit of $repo to $dest"
git -C "$repo" archive --format=tar HEAD | tar -x -C "$dest"

# Apply the patches in order, with no fuzz
# A dry run comes first, so a patch that fails leaves no half-applied files.
for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file")
    echo "apply: checking $name"
    if ! (cd "$dest" && patch -p1 --dry-run --batch --fuzz=0 < "$patch_file"); then
        fail "$name does not apply to $commit"
    fi
    echo "apply: applying $name"
    (cd "$dest" && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch < "$patch_file") \
        || fail "$name failed while applying to $dest"
done

echo "apply: done, ${#patches[@]} patch(es) on $commit in $dest"
