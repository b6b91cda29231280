# POWER

# The chip feeds the block through bumps on its M9 straps: 16 um pads on a 25 x 50 um array whose columns
# alternate between VDD and VSS, so each rail has one bump every 50 um both ways. The bump rows lie over the
# bank rows and the centre band. Each bump is given as three points on every strap of its rail under the pad.
[power]
sources.VDD = [
  ["M9", 6.76, 11.5], ["M9", 6.76, 17.5], ["M9", 6.76, 23.5],
  ["M9", 17.56, 11.5], ["M9", 17.56, 17.5], ["M9", 17.56, 23.5],
  ["M9", 60.76, 11.5], ["M9", 60.76, 17.5], ["M9", 60.76, 23.5],
  ["M9", 114.76, 11.5], ["M9", 114.76, 17.5], ["M9", 114.76, 23.5],
  ["M9", 157.96, 11.5], ["M9", 157.96, 17.5], ["M9", 157.96, 23.5],
  ["M9", 168.76, 11.5], ["M9", 168.76, 17.5], ["M9", 168.76, 23.5],
  ["M9", 6.76, 61.5], ["M9", 6.76, 67.5], ["M9", 6.76, 73.5],
  ["M9", 17.56, 61.5], ["M9", 17.56, 67.5], ["M9", 17.56, 73.5],
  ["M9", 60.76, 61.5], ["M9", 60.76, 67.5], ["M9", 60.76, 73.5],
  ["M9", 114.76, 61.5], ["M9", 114.76, 67.5], ["M9", 114.76, 73.5],
  ["M9", 157.96, 61.5], ["M9", 157.96, 67.5], ["M9", 157.96, 73.5],
  ["M9", 168.76, 61.5], ["M9", 168.76, 67.5], ["M9", 168.76, 73.5],
  ["M9", 6.76, 111.5], ["M9", 6.76, 117.5], ["M9", 6.76, 123.5],
  ["M9", 17.56, 111.5], ["M9", 17.56, 117.5], ["M9", 17.56, 123.5],
  ["M9", 60.76, 111.5], ["M9", 60.76, 117.5], ["M9", 60.76, 123.5],
  ["M9", 114.76, 111.5], ["M9", 114.76, 117.5], ["M9", 114.76, 123.5],
  ["M9", 157.96, 111.5], ["M9", 157.96, 117.5], ["M9", 157.96, 123.5],
  ["M9", 168.76, 111.5], ["M9", 168.76, 117.5], ["M9", 168.76, 123.5],
]
sources.VSS = [
  ["M9", 36.56, 11.5], ["M9", 36.56, 17.5], ["M9", 36.56, 23.5],
  ["M9", 79.76, 11.5], ["M9", 79.76, 17.5], ["M9", 79.76, 23.5],
  ["M9", 90.56, 11.5], ["M9", 90.56, 17.5], ["M9", 90.56, 23.5],
  ["M9", 133.76, 11.5], ["M9", 133.76, 17.5], ["M9", 133.76, 23.5],
  ["M9", 144.56, 11.5], ["M9", 144.56, 17.5], ["M9", 144.56, 23.5],
  ["M9", 36.56, 61.5], ["M9", 36.56, 67.5], ["M9", 36.56, 73.5],
  ["M9", 79.76, 61.5], ["M9", 79.76, 67.5], ["M9", 79.76, 73.5],
  ["M9", 90.56, 61.5], ["M9", 90.56, 67.5], ["M9", 90.56, 73.5],
  ["M9", 133.76, 61.5], ["M9", 133.76, 67.5], ["M9", 133.76, 73.5],
  ["M9", 144.56, 61.5], ["M9", 144.56, 67.5], ["M9", 144.56, 73.5],
  ["M9", 36.56, 111.5], ["M9", 36.56, 117.5], ["M9", 36.56, 123.5],
  ["M9", 79.76, 111.5], ["M9", 79.76, 117.5], ["M9", 79.76, 123.5],
  ["M9", 90.56, 111.5], ["M9", 90.56, 117.5], ["M9", 90.56, 123.5],
  ["M9", 133.76, 111.5], ["M9", 133.76, 117.5], ["M9", 133.76, 123.5],
  ["M9", 144.56, 111.5], ["M9", 144.56, 117.5], ["M9", 144.56, 123.5],
]

# CROSSINGS

[[crossing]]
scheme = "qualified"
from = ["u_export_fifo.g_entry[*].entry"]
to = ["u_axis_out.m_axis_tdata"]
reason = "FIFO words, read only under the synchronized write pointer, which passed them two export edges before"
