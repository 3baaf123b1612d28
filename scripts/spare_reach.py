import numpy


# Distance is Manhattan along the paths that wires can take: a partition at
# the top closes every layer the top routes on, and an SRAM closes Metal1 to
# Metal4, so wires cross it only east-west on Metal5. A distance counts from
# cell centre to cell centre of a square grid, plus two cells, so that it
# never reads short.
class Floor:
    def __init__(self, blocks, vertical_blocks, extent, cell=10.0):
        self.cell = cell
        self.x0, self.y0, x1, y1 = extent
        self.columns = int((x1 - self.x0) // cell) + 1
        self.rows = int((y1 - self.y0) // cell) + 1
        closed = numpy.zeros((self.rows, self.columns), bool)
        no_vertical = numpy.zeros((self.rows, self.columns), bool)
        ys = self.y0 + (numpy.arange(self.rows) + 0.5) * cell
        xs = self.x0 + (numpy.arange(self.columns) + 0.5) * cell
        for boxes, grid in ((blocks, closed), (vertical_blocks, no_vertical)):
            for bx0, by0, bx1, by1 in boxes:
                inside_y = (ys > by0) & (ys < by1)
                inside_x = (xs > bx0) & (xs < bx1)
                grid |= numpy.outer(inside_y, inside_x)
        self.horizontal = ~closed[:, :-1] & ~closed[:, 1:]
        open_vertical = ~closed & ~no_vertical
        self.vertical = open_vertical[:-1, :] & open_vertical[1:, :]

    def index(self, x, y):
        column = min(max(int((x - self.x0) // self.cell), 0), self.columns - 1)
        row = min(max(int((y - self.y0) // self.cell), 0), self.rows - 1)
        return row, column

    def steps_from(self, x, y, limit):
        """Steps from the cell of (x, y) to every cell within limit steps, as
        (row0, column0, array) with -1 where a cell is out of reach."""
        row, column = self.index(x, y)
        reach = int(limit // self.cell)
        r0, r1 = max(row - reach, 0), min(row + reach + 1, self.rows)
        c0, c1 = max(column - reach, 0), min(column + reach + 1, self.columns)
        horizontal = self.horizontal[r0:r1, c0:c1 - 1]
        vertical = self.vertical[r0:r1 - 1, c0:c1]
        steps = numpy.full((r1 - r0, c1 - c0), -1, int)
        frontier = numpy.zeros_like(steps, bool)
        frontier[row - r0, column - c0] = True
        steps[frontier] = 0
        for step in range(1, reach + 1):
            grown = numpy.zeros_like(frontier)
            grown[:, 1:] |= frontier[:, :-1] & horizontal
            grown[:, :-1] |= frontier[:, 1:] & horizontal
            grown[1:, :] |= frontier[:-1, :] & vertical
            grown[:-1, :] |= frontier[1:, :] & vertical
            grown &= steps < 0
            if not grown.any():
                break
            steps[grown] = step
            frontier = grown
        return r0, c0, steps

    def distances(self, x, y, points, limit):
        """Wire distance from (x, y) to each point, or None beyond limit."""
        r0, c0, steps = self.steps_from(x, y, limit)
        result = []
        for px, py in points:
            row, column = self.index(px, py)
            row, column = row - r0, column - c0
            if 0 <= row < steps.shape[0] and 0 <= column < steps.shape[1] and steps[row, column] >= 0:
                distance = (steps[row, column] + 2) * self.cell
                result.append(distance if distance <= limit else None)
            else:
                result.append(None)
        return result
