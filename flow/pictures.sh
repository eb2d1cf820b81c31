#!/usr/bin/env bash
# Copy each level's layout picture from its build folder into doc/images at a readable size
set -euo pipefail
stage=${1:-placed}
for level in mac_quad chol; do
  convert build/$level/$stage.png -resize 800x doc/images/${level}_$stage.png
done
