#!/bin/sh
# Four-state simulation of a file list in Poppy: sim4.sh FILELIST TOP
exec poppy sim -F "$1" --top "$2" --seed 1 --threads 1
