#!/usr/bin/env bash
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
dest=${1:-build/platform/asap7}
withdrawn=fakeram_256x64

# Files under a folder that name the withdrawn macro, in their path or their text
naming_withdrawn() {
    (
        cd "$1"
        find . -type f ! -name '.manifest*' -path "*$withdrawn*" -printf '%P\n'
        find . -type f ! -name '.manifest*' ! -name '*.gz' -print0 |
            xargs -0 -r grep -F -l -a -- "$withdrawn" | sed 's|^\./||'
        find . -type f -name '*.gz' -print0 |
            xargs -0 -r -P 8 -n 4 zgrep -F -l -- "$withdrawn" | sed 's|^\./||'
    ) | sort -u
}

# SOURCE
mapfile -t dropped < <(naming_withdrawn "$source_dir")
if [[ ${#dropped[@]} -eq 0 ]]; then
    echo "platform: no file of $source_dir names $withdrawn; the source has changed" >&2
    exit 1
fi
mapfile -t kept < <(cd "$source_dir" && find . -type f -printf '%P\n' | sort | grep -v -x -F -f <(printf '%s\n' "${dropped[@]}"))
manifest=$(cd "$source_dir" && sha256sum -- "${kept[@]}")
manifest_sum=$(sha256sum <<<"$manifest" | cut -d' ' -f1)

# CHECK
verify() {
    local dir=$1
    [[ -f $dir/.manifest && -f $dir/.manifest.sum ]] || return 1
    [[ $(cat "$dir/.manifest.sum") == "$manifest_sum" ]] || return 1
    (cd "$dir" && sha256sum --quiet --strict -c .manifest) >/dev/null 2>&1 || return 1
    [[ $(find "$dir" -type f ! -name '.manifest*' | wc -l) -eq ${#kept[@]} ]] || return 1
    local found
    found=$(naming_withdrawn "$dir")
    if [[ -n $found ]]; then
        echo "platform: $dir holds files that name $withdrawn:" $found >&2
        return 1
    fi
}

if verify "$dest"; then
    echo "platform: $dest is up to date (${#kept[@]} files, ${#dropped[@]} left out)"
    exit 0
fi

# COPY
staging=$dest.staging
rm -rf -- "$staging"
mkdir -p "$staging"
staging_path=$(cd "$staging" && pwd)
(cd "$source_dir" && cp --parents -p -- "${kept[@]}" "$staging_path/")
printf '%s\n' "$manifest" >"$staging/.manifest"
printf '%s\n' "$manifest_sum" >"$staging/.manifest.sum"
if ! verify "$staging"; then
    echo "platform: the copy in $staging failed its check" >&2
    exit 1
fi
rm -rf -- "$dest"
mv -- "$staging" "$dest"
echo "platform: wrote $dest (${#kept[@]} files); left out:"
printf '  %s\n' "${dropped[@]}"
