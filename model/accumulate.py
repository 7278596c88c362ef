TERMS = 27
PRODUCTS = 2 * TERMS
ACC_BITS = 48


def term_pairs():
    """Column pairs of the H upper triangle, row by row."""
    return [(row, column) for row in range(6) for column in range(row, 6)]


PAIRS = term_pairs()


def product_operands(product):
    """(a, b) operand numbers of one product: 0-5 sj_u, 6-11 sj_v, 12 sr_u, 13 sr_v."""
    term, row = divmod(product, 2)
    base = 6 * row
    if term < len(PAIRS):
        first, second = PAIRS[term]
        return base + first, base + second
    return base + term - len(PAIRS), 12 + row


def cycles_per_record(lanes):
    return (PRODUCTS + lanes - 1) // lanes


def schedule(lanes):
    """Per cycle, the list of (lane, term, lanes summed) accumulator writes."""
    table = []
    for cycle in range(cycles_per_record(lanes)):
        writes = []
        for lane in range(lanes):
            product = cycle * lanes + lane
            if product >= PRODUCTS:
                continue
            if product % 2 == 0:
                paired = lane + 1 < lanes
                writes.append((lane, product // 2, 2 if paired else 1))
            elif lane == 0:
                writes.append((lane, product // 2, 1))
        table.append(writes)
    return table


def operands(weighted):
    return list(weighted["sj_u"]) + list(weighted["sj_v"]) + [weighted["sr_u"], weighted["sr_v"]]


def accumulate(weighted, lanes, acc_bits=ACC_BITS):
    """Returns (sums, cost, saturated) after the records in weighted, in order."""
    high = (1 << (acc_bits - 1)) - 1
    low = -(1 << (acc_bits - 1))
    cost_high = (1 << acc_bits) - 1
    sums = [0] * TERMS
    cost = 0
    saturated = False
    table = schedule(lanes)
    for record in weighted:
        values = operands(record)
        cost += record["cost"]
        if cost > cost_high:
            cost = cost_high
            saturated = True
        for cycle, writes in enumerate(table):
            for lane, term, count in writes:
                first = cycle * lanes + lane
                addend = 0
                for product in range(first, first + count):
                    a, b = product_operands(product)
                    addend += values[a] * values[b]
                total = sums[term] + addend
                if total > high:
                    total = high
                    saturated = True
                elif total < low:
                    total = low
                    saturated = True
                sums[term] = total
    return sums, cost, saturated
