import ctypes

import numpy as np

WORD = 64


def pointer(array, kind):
    return array.ctypes.data_as(ctypes.POINTER(kind))


class Simulator:
    def __init__(self, library, model, threads):
        self.lib = ctypes.CDLL(library)
        self.lib.model_create.restype = ctypes.c_void_p
        self.lib.model_levels.argtypes = [ctypes.c_void_p]
        self.lib.model_destroy.argtypes = [ctypes.c_void_p]
        self.lib.simulate.argtypes = [ctypes.c_void_p] + [ctypes.c_void_p] * 2 + [ctypes.c_int] * 2 + \
            [ctypes.c_void_p, ctypes.c_int, ctypes.c_void_p, ctypes.c_void_p]
        self.lib.fault_simulate.argtypes = [ctypes.c_void_p, ctypes.c_int] + [ctypes.c_void_p] * 3 + \
            [ctypes.c_int, ctypes.c_void_p, ctypes.c_int]
        self.threads = threads
        self.model = model

        starts = [0]
        ops = []
        for program in model.program_list:
            for op, argument in program.code:
                ops.extend((op, argument))
            starts.append(len(ops) // 2)
        element_program = [element.program.index for element in model.elements]
        input_start, input_nets, output_start, output_nets = [0], [], [0], []
        for element in model.elements:
            input_nets.extend(element.inputs)
            input_start.append(len(input_nets))
            output_nets.extend(element.outputs)
            output_start.append(len(output_nets))
        nets = len(model.names)
        observed = np.zeros(nets, dtype=np.uint8)
        for net in model.observed:
            observed[net] = 1
        constant_nets = np.array(sorted(model.constants), dtype=np.int32)
        constant_values = np.array([model.constants[net] for net in constant_nets], dtype=np.int32)
        self.arrays = [np.array(item, dtype=np.int32) for item in
                       (starts, ops, element_program, input_start, input_nets, output_start, output_nets)]
        self.arrays += [observed, constant_nets, constant_values]
        arguments = [pointer(array, ctypes.c_int32 if array.dtype == np.int32 else ctypes.c_uint8) for array in self.arrays]
        self.handle = ctypes.c_void_p(self.lib.model_create(
            nets, len(model.elements), len(model.program_list), arguments[0], arguments[1], arguments[2], arguments[3],
            arguments[4], arguments[5], arguments[6], arguments[7], arguments[8], arguments[9], len(constant_nets)))
        self.source_nets = np.array(model.sources, dtype=np.int32)
        self.levels = self.lib.model_levels(self.handle)

    def simulate(self, words, count, read_nets):
        # words: one uint64 a source, bit i the value in pattern i
        reads = np.array(read_nets, dtype=np.int32)
        one = np.zeros(len(reads), dtype=np.uint64)
        zero = np.zeros(len(reads), dtype=np.uint64)
        words = np.ascontiguousarray(words, dtype=np.uint64)
        self.lib.simulate(self.handle, words.ctypes.data, self.source_nets.ctypes.data, len(self.source_nets), count,
                          reads.ctypes.data, len(reads), one.ctypes.data, zero.ctypes.data)
        return one, zero

    def detect(self, count, elements, pins, values):
        # Masks of the patterns of the last simulated batch that detect each fault.
        elements = np.ascontiguousarray(elements, dtype=np.int32)
        pins = np.ascontiguousarray(pins, dtype=np.int32)
        values = np.ascontiguousarray(values, dtype=np.int32)
        masks = np.zeros(len(elements), dtype=np.uint64)
        if len(elements):
            self.lib.fault_simulate(self.handle, count, elements.ctypes.data, pins.ctypes.data, values.ctypes.data,
                                    len(elements), masks.ctypes.data, self.threads)
        return masks
