# Rewrites a PNG with at most 256 colours, to keep run-record pictures small
# klayout -zz -rd png=FILE -r flow/pictures/palette.py

import pya

image = pya.QImage(png)
if image.isNull():
    raise RuntimeError(f"cannot read {png}")

# Dithering would add noise that costs more bytes than it saves.
indexed = image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
if not indexed.save(png, "PNG", 9):
    raise RuntimeError(f"cannot write {png}")
