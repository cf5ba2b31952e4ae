#include <cstdint>
#include <cstring>
#include <thread>
#include <vector>

namespace {

typedef uint64_t Word;

struct Value {
    Word one;
    Word zero;
};

// OPCODES
// Each program is a list of (op, arg) pairs run on a stack of three-valued words.
enum Op { PUSH_INPUT = 0, PUSH_CONST = 1, NOT = 2, AND = 3, OR = 4, XOR = 5, STORE = 6 };

struct Model {
    int nets;
    int elements;
    int levels;
    std::vector<int> program_start;   // per program, into ops
    std::vector<int> ops;             // op, arg pairs
    std::vector<int> element_program;
    std::vector<int> element_level;
    std::vector<int> input_start;     // per element, into input_nets
    std::vector<int> input_nets;
    std::vector<int> output_start;    // per element, into output_nets
    std::vector<int> output_nets;
    std::vector<int> fanout_start;    // per net, into fanout_elements
    std::vector<int> fanout_elements;
    std::vector<int> driver;          // element driving a net, or -1
    std::vector<uint8_t> observed;
    std::vector<Value> good;
    std::vector<Value> base;          // sources: constants and unknowns
};

inline Value evaluate(const Model &model, int program, const Value *inputs, Value *outputs) {
    Value stack[64];
    int top = 0;
    const int *op = &model.ops[2 * model.program_start[program]];
    const int *end = &model.ops[2 * model.program_start[program + 1]];
    Value last = {0, 0};
    for (; op != end; op += 2) {
        switch (op[0]) {
        case PUSH_INPUT:
            stack[top++] = inputs[op[1]];
            break;
        case PUSH_CONST:
            stack[top++] = op[1] ? Value{~Word(0), 0} : Value{0, ~Word(0)};
            break;
        case NOT: {
            Value &a = stack[top - 1];
            Word t = a.one;
            a.one = a.zero;
            a.zero = t;
            break;
        }
        case AND: {
            Value b = stack[--top];
            Value &a = stack[top - 1];
            a.one &= b.one;
            a.zero |= b.zero;
            break;
        }
        case OR: {
            Value b = stack[--top];
            Value &a = stack[top - 1];
            a.one |= b.one;
            a.zero &= b.zero;
            break;
        }
        case XOR: {
            Value b = stack[--top];
            Value &a = stack[top - 1];
            Word one = (a.one & b.zero) | (a.zero & b.one);
            Word zero = (a.one & b.one) | (a.zero & b.zero);
            a.one = one;
            a.zero = zero;
            break;
        }
        case STORE:
            outputs[op[1]] = stack[--top];
            last = outputs[op[1]];
            break;
        }
    }
    return last;
}

void simulate_good(Model &model, const Word *source_one, const int *source_nets, int sources, Word valid) {
    model.good = model.base;
    for (int index = 0; index < sources; ++index) {
        Word one = source_one[index] & valid;
        model.good[source_nets[index]] = Value{one, ~one & valid};
    }
    Value inputs[64];
    Value outputs[8];
    for (int element = 0; element < model.elements; ++element) {
        int first = model.input_start[element];
        int count = model.input_start[element + 1] - first;
        for (int pin = 0; pin < count; ++pin)
            inputs[pin] = model.good[model.input_nets[first + pin]];
        evaluate(model, model.element_program[element], inputs, outputs);
        int out = model.output_start[element];
        int outs = model.output_start[element + 1] - out;
        for (int pin = 0; pin < outs; ++pin)
            model.good[model.output_nets[out + pin]] = outputs[pin];
    }
}

// FAULT PROPAGATION
// One worker owns its faulty values; a net's value is faulty only while its stamp
// equals the current fault's.
struct Worker {
    std::vector<Value> faulty;
    std::vector<int> stamp;
    std::vector<int> queued;
    std::vector<std::vector<int>> bucket;
    int current = 0;

    explicit Worker(const Model &model)
        : faulty(model.nets), stamp(model.nets, -1), queued(model.elements, -1), bucket(model.levels + 1) {}

    inline Value value(const Model &model, int net) const {
        return stamp[net] == current ? faulty[net] : model.good[net];
    }

    inline Word difference(const Model &model, int net, Value now) const {
        const Value &g = model.good[net];
        return (g.one & now.zero) | (g.zero & now.one);
    }

    void schedule(const Model &model, int net, int &lowest) {
        for (int index = model.fanout_start[net]; index < model.fanout_start[net + 1]; ++index) {
            int element = model.fanout_elements[index];
            if (queued[element] == current)
                continue;
            queued[element] = current;
            int level = model.element_level[element];
            bucket[level].push_back(element);
            if (level < lowest)
                lowest = level;
        }
    }

    // Sets a net to a faulty value and returns the patterns in which an observed
    // net differs. Changed nets fan out.
    Word assign(const Model &model, int net, Value now, int &lowest) {
        const Value &g = model.good[net];
        if (now.one == g.one && now.zero == g.zero)
            return 0;
        faulty[net] = now;
        stamp[net] = current;
        schedule(model, net, lowest);
        return model.observed[net] ? difference(model, net, now) : 0;
    }

    // pin >= 0 is an input of the element, pin < 0 its output -pin-1.
    Word run(const Model &model, int id, int element, int pin, int stuck, Word valid) {
        current = id;
        Value forced = stuck ? Value{valid, 0} : Value{0, valid};
        Word detected = 0;
        int lowest = model.levels + 1;
        Value inputs[64];
        Value outputs[8];

        int first = model.input_start[element];
        int count = model.input_start[element + 1] - first;
        int out = model.output_start[element];
        int outs = model.output_start[element + 1] - out;
        if (pin >= 0) {
            const Value &g = model.good[model.input_nets[first + pin]];
            if (((stuck ? g.zero : g.one) & valid) == 0)
                return 0;
            for (int index = 0; index < count; ++index)
                inputs[index] = model.good[model.input_nets[first + index]];
            inputs[pin] = forced;
            evaluate(model, model.element_program[element], inputs, outputs);
            for (int index = 0; index < outs; ++index)
                detected |= assign(model, model.output_nets[out + index], outputs[index], lowest);
        } else {
            int net = model.output_nets[out - pin - 1];
            const Value &g = model.good[net];
            if (((stuck ? g.zero : g.one) & valid) == 0)
                return 0;
            detected |= assign(model, net, forced, lowest);
        }

        for (int level = lowest; level <= model.levels; ++level) {
            std::vector<int> &list = bucket[level];
            for (size_t position = 0; position < list.size(); ++position) {
                int next = list[position];
                int start = model.input_start[next];
                int size = model.input_start[next + 1] - start;
                for (int index = 0; index < size; ++index)
                    inputs[index] = value(model, model.input_nets[start + index]);
                evaluate(model, model.element_program[next], inputs, outputs);
                int begin = model.output_start[next];
                int number = model.output_start[next + 1] - begin;
                for (int index = 0; index < number; ++index)
                    detected |= assign(model, model.output_nets[begin + index], outputs[index], lowest);
            }
            list.clear();
        }
        return detected & valid;
    }
};

}  // namespace

extern "C" {

void *model_create(int nets, int elements, int programs, const int *program_start, const int *ops,
                   const int *element_program, const int *input_start, const int *input_nets,
                   const int *output_start, const int *output_nets, const uint8_t *observed,
                   const int *constant_nets, const int *constant_values, int constants) {
    Model *model = new Model();
    model->nets = nets;
    model->elements = elements;
    model->program_start.assign(program_start, program_start + programs + 1);
    model->ops.assign(ops, ops + 2 * program_start[programs]);
    model->element_program.assign(element_program, element_program + elements);
    model->input_start.assign(input_start, input_start + elements + 1);
    model->input_nets.assign(input_nets, input_nets + input_start[elements]);
    model->output_start.assign(output_start, output_start + elements + 1);
    model->output_nets.assign(output_nets, output_nets + output_start[elements]);
    model->observed.assign(observed, observed + nets);

    // Unknown unless a source or a constant sets it.
    model->base.assign(nets, Value{0, 0});
    for (int index = 0; index < constants; ++index)
        model->base[constant_nets[index]] = constant_values[index] ? Value{~Word(0), 0} : Value{0, ~Word(0)};

    // LEVELS
    // Elements arrive in topological order, so one pass sets every level.
    model->driver.assign(nets, -1);
    model->element_level.assign(elements, 0);
    std::vector<int> net_level(nets, 0);
    int deepest = 0;
    for (int element = 0; element < elements; ++element) {
        int level = 0;
        for (int index = input_start[element]; index < input_start[element + 1]; ++index)
            if (net_level[input_nets[index]] > level)
                level = net_level[input_nets[index]];
        level += 1;
        model->element_level[element] = level;
        if (level > deepest)
            deepest = level;
        for (int index = output_start[element]; index < output_start[element + 1]; ++index) {
            net_level[output_nets[index]] = level;
            model->driver[output_nets[index]] = element;
        }
    }
    model->levels = deepest;

    // FANOUT
    std::vector<int> count(nets + 1, 0);
    for (int index = 0; index < input_start[elements]; ++index)
        count[input_nets[index] + 1]++;
    for (int net = 0; net < nets; ++net)
        count[net + 1] += count[net];
    model->fanout_start = count;
    model->fanout_elements.assign(count[nets], 0);
    std::vector<int> fill(count.begin(), count.end() - 1);
    for (int element = 0; element < elements; ++element)
        for (int index = input_start[element]; index < input_start[element + 1]; ++index) {
            int net = input_nets[index];
            // An element reading one net on two pins is queued once anyway.
            model->fanout_elements[fill[net]++] = element;
        }
    return model;
}

void model_destroy(void *handle) { delete static_cast<Model *>(handle); }

int model_levels(void *handle) { return static_cast<Model *>(handle)->levels; }

// Good values of a batch of up to 64 patterns; the values of the listed nets are returned.
void simulate(void *handle, const uint64_t *source_one, const int *source_nets, int sources, int patterns,
              const int *read_nets, int reads, uint64_t *read_one, uint64_t *read_zero) {
    Model &model = *static_cast<Model *>(handle);
    Word valid = patterns >= 64 ? ~Word(0) : ((Word(1) << patterns) - 1);
    simulate_good(model, source_one, source_nets, sources, valid);
    for (int index = 0; index < reads; ++index) {
        read_one[index] = model.good[read_nets[index]].one;
        read_zero[index] = model.good[read_nets[index]].zero;
    }
}

// Detection masks of the listed faults for the batch last simulated. Each fault is
// independent of the others, so the split over threads does not change the result.
void fault_simulate(void *handle, int patterns, const int *fault_element, const int *fault_pin,
                    const int *fault_value, int faults, uint64_t *detected, int threads) {
    Model &model = *static_cast<Model *>(handle);
    Word valid = patterns >= 64 ? ~Word(0) : ((Word(1) << patterns) - 1);
    if (threads < 1)
        threads = 1;
    std::vector<std::thread> pool;
    for (int worker_index = 0; worker_index < threads; ++worker_index) {
        pool.emplace_back([&, worker_index]() {
            Worker worker(model);
            for (int fault = worker_index; fault < faults; fault += threads)
                detected[fault] = worker.run(model, fault, fault_element[fault], fault_pin[fault],
                                             fault_value[fault], valid);
        });
    }
    for (std::thread &thread : pool)
        thread.join();
}

}
