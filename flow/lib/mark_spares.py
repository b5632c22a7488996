"""Box round each spare group in a stage's picture, which covers the die exactly."""
import sys

import klayout.lay as lay

picture, groups_file = sys.argv[1], sys.argv[2]
image = lay.PixelBuffer.read_png(picture)
width, height = image.width(), image.height()
colour = 0xFFFF3030
scale = None
boxes = []
with open(groups_file) as groups:
    for line in groups:
        fields = line.split()
        if fields[0] == "die":
            scale = (width / float(fields[1]), height / float(fields[2]))
        else:
            boxes.append([float(value) for value in fields[1:5]])
if scale is None:
    sys.exit(f"no die size in {groups_file}")

# A group is a few microns across, so each box is drawn at least 10 pixels wide.
for x0, y0, x1, y1 in boxes:
    left = int(x0 * scale[0])
    right = int(x1 * scale[0])
    top = int(height - y1 * scale[1])
    bottom = int(height - y0 * scale[1])
    middle_x, middle_y = (left + right) // 2, (top + bottom) // 2
    left, right = min(left, middle_x - 5), max(right, middle_x + 5)
    top, bottom = min(top, middle_y - 5), max(bottom, middle_y + 5)
    for thickness in range(2):
        for x in range(left - thickness, right + thickness + 1):
            for y in (top - thickness, bottom + thickness):
                if 0 <= x < width and 0 <= y < height:
                    image.set_pixel(x, y, colour)
        for y in range(top - thickness, bottom + thickness + 1):
            for x in (left - thickness, right + thickness):
                if 0 <= x < width and 0 <= y < height:
                    image.set_pixel(x, y, colour)
image.write_png(picture)
print(f"marked {len(boxes)} spare groups in {picture}")
