# ---------------------------------------------------------------------------
# conftest.py : import path for the model tests
# ---------------------------------------------------------------------------

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
