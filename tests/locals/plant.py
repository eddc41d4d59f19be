#!/usr/bin/env python3
# =============================================================================
# plant.py    Copy of tb/ with read_meets_pin in its faulty form
# =============================================================================
"""plant.py TB OUT: the loop of read_meets_pin sets first_old and last_new
itself before the timed expect_pin_flag call, as it did before release 2.1's
bench was rewritten, and they are read after the loop."""

import shutil
import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
if out.exists():
    shutil.rmtree(out)
shutil.copytree(source, out)
path = out / "tce_test_pkg.sv"
text = path.read_text()
old = """        else
          result[offset] = int'(frame_data(reply)[36]);
        expect_pin_flag(1'b1, $sformatf("on the read after one with a pin pulse %0d cycles after the ring edge that takes byte 10",
                                        offset), status);
      end
      foreach (result[offset])
        if (result[offset] == 1)
          last_new = offset;
        else if (first_old < 0)
          first_old = offset;
"""
new = """        else if (frame_data(reply)[36])
          last_new = offset;
        else if (first_old < 0)
          first_old = offset;
        expect_pin_flag(1'b1, $sformatf("on the read after one with a pin pulse %0d cycles after the ring edge that takes byte 10",
                                        offset), status);
      end
"""
if old not in text:
    sys.exit("plant.py: the loop of read_meets_pin is not as expected")
path.write_text(text.replace(old, new))
print(f"planted in {path}")
