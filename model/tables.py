from model.arithmetic import SIGMOID_TABLE, TANH_TABLE


def print_tables():
    print("point  x   sigmoid  (hex)   tanh    (hex)")
    for point in range(17):
        sigmoid_value = SIGMOID_TABLE[point]
        tanh_value = TANH_TABLE[point]
        print(f"{point:5d} {point - 8:3d} {sigmoid_value:8d}  {sigmoid_value & 0xFFFF:04X}  {tanh_value:7d}  {tanh_value & 0xFFFF:04X}")


if __name__ == "__main__":
    print_tables()
