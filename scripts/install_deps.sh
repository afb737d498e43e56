#!/bin/bash
# Install the Debian packages the project uses
set -euo pipefail

packages=(rumur bc)
missing=()

# Find the packages not yet installed
for package in "${packages[@]}"; do
  if ! dpkg -s "$package" > /dev/null 2>&1; then
    missing+=("$package")
  fi
done

if [ ${#missing[@]} -eq 0 ]; then
  echo "install_deps: nothing to install"
  exit 0
fi

echo "install_deps: installing ${missing[*]}"
apt-get update -qq
DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
