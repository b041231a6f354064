# Patch with one wrong gate, for the spare mapping's proof
import json
import sys
from pathlib import Path

# Turn the first merge of a difference, an OR, into an AND
source, target = sys.argv[1], sys.argv[2]
patch = json.loads(Path(source).read_text())
for cell in patch["cells"]:
    if cell["from"] == "difference" and cell["master"] == "sg13g2_or2_1":
        cell["master"] = "sg13g2_and2_1"
        print(f"{cell['name']} made an AND")
        break
else:
    print("no OR merge in the patch")
    sys.exit(1)
Path(target).write_text(json.dumps(patch, indent=1) + "\n")
