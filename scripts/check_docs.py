import sys

import docutils.core
import docutils.utils

failures = 0
for path in sys.argv[1:]:
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    try:
        docutils.core.publish_doctree(
            text,
            source_path=path,
            settings_overrides={"halt_level": docutils.utils.Reporter.WARNING_LEVEL, "report_level": 2},
        )
    except docutils.utils.SystemMessage as error:
        failures += 1
        print(f"{path}: {error}")
print(f"{len(sys.argv) - 1 - failures} documents parsed, {failures} with warnings")
sys.exit(1 if failures or len(sys.argv) < 2 else 0)
