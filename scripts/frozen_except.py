# Fillers that ECO 1 removed against the [frozen] except list of its sign-off configuration
# Run as: python3 scripts/frozen_except.py signoff/scarban_bist_eco1.toml removed_fillers.txt
import sys
import tomllib

config_file, removed_file = sys.argv[1], sys.argv[2]
with open(config_file, "rb") as config:
    listed = tomllib.load(config)["frozen"]["except"]
with open(removed_file) as removed:
    names = [line.strip() for line in removed if line.strip()]
if not names:
    sys.exit(f"FAIL  {removed_file} lists no filler")

missing = sorted(set(names) - set(listed))
extra = sorted(set(listed) - set(names))
for name in missing:
    print(f"FAIL  removed but not excepted: {name}")
for name in extra:
    print(f"FAIL  excepted but not removed: {name}")
if missing or extra:
    sys.exit(1)
print(f"PASS  {len(names)} removed fillers, each excepted in {config_file}, and nothing else")
