# ----------------------------------------------------------------------------
# lcu_ecc.py : Hsiao SEC-DED decode from a flip mask
# ----------------------------------------------------------------------------

# Only the syndrome of the flipped bits is needed, because the syndrome of a
# written codeword is zero and the code is linear.


def hsiao_columns(data_bits, check_bits):
    values = sorted((bin(value).count("1"), value) for value in range(1 << check_bits)
                    if bin(value).count("1") >= 3 and bin(value).count("1") % 2 == 1)
    return [value for _, value in values[:data_bits]]


class SecDed:
    def __init__(self, data_bits, check_bits):
        self.data_bits = data_bits
        self.data_mask = (1 << data_bits) - 1
        self.columns = hsiao_columns(data_bits, check_bits)
        self.column_index = {column: bit for bit, column in enumerate(self.columns)}

    def syndrome(self, error):
        syndrome = error >> self.data_bits
        data_error = error & self.data_mask
        columns = self.columns
        while data_error:
            low = data_error & -data_error
            syndrome ^= columns[low.bit_length() - 1]
            data_error ^= low
        return syndrome

    def decode(self, word, error):
        """Read of a written data word with the given codeword flips: (data, corrected, detected)."""
        data = word ^ (error & self.data_mask)
        syndrome = self.syndrome(error)
        if syndrome == 0:
            return data, 0, 0
        bit = self.column_index.get(syndrome)
        if bit is not None:
            return data ^ (1 << bit), 1, 0
        if syndrome & (syndrome - 1) == 0:
            return data, 1, 0
        return data, 0, 1


STORE_CODE = SecDed(57, 7)
LOG_CODE = SecDed(72, 8)
