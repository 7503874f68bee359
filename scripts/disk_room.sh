#!/bin/bash
# Free disk space for a build
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "disk_room: usage: disk_room.sh FOLDER NEED_GB" >&2
    exit 2
fi
folder=$1
need_gb=$2

# Read the free space of the folder's file system
if ! [[ $need_gb =~ ^[0-9]+$ ]]; then
    echo "disk_room: FAIL: need '$need_gb' is not a whole number of GB"
    exit 1
fi
if ! avail_kb=$(df -Pk "$folder" | awk 'NR == 2 { print $4 }'); then
    echo "disk_room: FAIL: df could not read $folder"
    exit 1
fi
if ! [[ $avail_kb =~ ^[0-9]+$ ]]; then
    echo "disk_room: FAIL: df gave no free space for $folder ('$avail_kb')"
    exit 1
fi

# Compare with the need
avail_gb=$((avail_kb / 1024 / 1024))
if [ "$avail_gb" -lt "$need_gb" ]; then
    echo "disk_room: FAIL: $avail_gb GB free under $folder, the run needs $need_gb GB"
    exit 1
fi
echo "disk_room: PASS: $avail_gb GB free under $folder, the run needs $need_gb GB"
