# A stray cell beside the top, as a merge leaves behind when it reads a
# cell that no instance places: the GDS then has two top cells.
# input: cts_channel/cts_channel.gds
# expect: 2 top cells
stray = layout.create_cell("cts_channel_stray")
stray.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 72, 72))
