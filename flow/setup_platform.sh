#!/usr/bin/env bash
# Run-time copy of the ASAP7 platform without the withdrawn 256x256 memory
set -euo pipefail

source_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
target_dir="${1:-build/platform/asap7}"
withdrawn=fakeram7_256x256

if [[ ! -d "$source_dir" ]]; then
    echo "setup_platform: no ASAP7 platform at $source_dir" >&2
    exit 1
fi

staging="$target_dir.partial"
rm -rf "$staging"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir/." "$staging/"
chmod -R u+w "$staging"

# drop every view of the withdrawn shape
find "$staging" -name "$withdrawn.*" -print -delete

# and every line that names it in the platform's own lists
{ grep -rlZ --binary-files=without-match "$withdrawn" "$staging" || true; } | xargs -0 -r sed -i "/$withdrawn/d"

# memory set of this copy
(cd "$staging/lef" && ls fakeram*.lef | sed 's/\.lef$//') > "$staging/memories.txt"

# the copy must be clean, compressed Liberty included
named=$( { grep -rl "$withdrawn" "$staging"; find "$staging" -name '*.gz' -exec zgrep -l "$withdrawn" {} +; } || true)
if [[ -n "$named" ]]; then
    echo "$named" >&2
    echo "setup_platform: $withdrawn is still named in the copy" >&2
    exit 1
fi

rm -rf "$target_dir"
mv "$staging" "$target_dir"
echo "setup_platform: $(wc -l < "$target_dir/memories.txt") memories in $target_dir"
