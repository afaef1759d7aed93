#!/bin/sh
# simulate a file list with a named top: simulate.sh FILELIST TOP
set -e
exec poppy sim -f "$1" --top "$2" --threads 1 --build-threads 4
