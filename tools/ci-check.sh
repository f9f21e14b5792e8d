# Tool check for the landing test
# Sourced by .ci/run: stops the run if one of the team's tools is missing, and prints the versions.

for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "ci: $tool is missing" >&2
    exit 1
  fi
  echo "ci: $("$tool" --version 2>&1 | head -n 1)"
done
