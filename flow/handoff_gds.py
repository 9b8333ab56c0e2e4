# The final GDS rewritten without timestamps, so that its checksum in the
# hand-off manifest follows its content

import pya

layout = pya.Layout()
layout.read(source)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
