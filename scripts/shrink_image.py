#!/usr/bin/env python3
"""Scale a layout picture down for the README: shrink_image.py IN.png OUT.png [WIDTH]."""
import sys

from PIL import Image

source, target = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 560

# The layout viewer leaves out cells smaller than a few pixels, so the picture
# is drawn large and scaled down here
image = Image.open(source).convert("RGB")
height = round(image.size[1] * width / image.size[0])
image.resize((width, height), Image.LANCZOS).quantize(64).save(target, optimize=True)
