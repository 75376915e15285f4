# Hand-off stream of pcc with its port shapes also on the drawing datatype
# Run as: klayout -zz -r flow/handoff_pins.py, with the files in the environment.
# The router at the next level reaches a port only through drawn metal
# (datatype 20). The stream has the port shapes on the pin datatype (16)
# alone where no wire covers them, so each one is copied to 20.
import os
import sys

import pya

metals = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = pya.Layout()
layout.read(os.environ["FINAL_GDS"])
top = layout.cell(os.environ["TOP"])
if top is None:
    sys.exit("the stream has no cell " + os.environ["TOP"])

copied = 0
for name, number in metals.items():
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1
if copied == 0:
    sys.exit("no port shape on a pin datatype")
print(f"handoff: {copied} port shapes copied to the drawing datatype")
layout.write(os.path.join(os.environ["HANDOFF_DIR"], os.environ["TOP"] + ".gds"))
