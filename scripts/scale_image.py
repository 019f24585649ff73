# Picture scaled for a run record

import os
import pya

# Scale the flow's report picture to the record's width
image = pya.QImage(os.environ["SRC"])
small = image.scaledToWidth(int(os.environ.get("WIDTH", "700")), pya.Qt.SmoothTransformation)
small.save(os.environ["DST"], "PNG")
print("scale_image: wrote", os.environ["DST"])
