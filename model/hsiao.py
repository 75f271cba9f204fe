DATA_BITS = 64
CHECK_BITS = 8
CODEWORD_BITS = DATA_BITS + CHECK_BITS

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2


def _data_columns():
    weight3 = [value for value in range(256) if bin(value).count("1") == 3]
    weight5 = [value for value in range(256) if bin(value).count("1") == 5]
    return weight3 + weight5[:DATA_BITS - len(weight3)]


COLUMNS = _data_columns()
COLUMN_TO_BIT = {column: bit for bit, column in enumerate(COLUMNS)}

# Check contribution of each data byte, so encoding is eight lookups
_BYTE_CHECK = []
for byte_index in range(8):
    table = []
    for value in range(256):
        check = 0
        for bit in range(8):
            if value >> bit & 1:
                check ^= COLUMNS[8 * byte_index + bit]
        table.append(check)
    _BYTE_CHECK.append(table)


def check_bits(data):
    check = 0
    for byte_index in range(8):
        check ^= _BYTE_CHECK[byte_index][data >> (8 * byte_index) & 0xFF]
    return check


def encode(data):
    return check_bits(data) << DATA_BITS | data


def decode(codeword):
    data = codeword & ((1 << DATA_BITS) - 1)
    received_check = codeword >> DATA_BITS & 0xFF
    syndrome = received_check ^ check_bits(data)
    if syndrome == 0:
        return data, CLEAN
    if syndrome in COLUMN_TO_BIT:
        return data ^ (1 << COLUMN_TO_BIT[syndrome]), CORRECTED
    if bin(syndrome).count("1") == 1:
        return data, CORRECTED
    return data, UNCORRECTABLE


def encode_pair(wdata):
    low = encode(wdata & ((1 << 64) - 1))
    high = encode(wdata >> 64 & ((1 << 64) - 1))
    return high << CODEWORD_BITS | low


def decode_pair(burst):
    low, low_status = decode(burst & ((1 << CODEWORD_BITS) - 1))
    high, high_status = decode(burst >> CODEWORD_BITS & ((1 << CODEWORD_BITS) - 1))
    return high << 64 | low, max(low_status, high_status)
