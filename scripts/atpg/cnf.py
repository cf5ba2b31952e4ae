from pysat.solvers import Solver

# LITERALS
# Every net of the cone is a pair (is one, is zero). A net that can never be unknown
# uses one variable, (v, -v). Literal 1 is true.
TRUE = 1
FALSE = -1


class Encoder:
    def __init__(self):
        self.clauses = [[TRUE]]
        self.count = 1

    def new(self):
        self.count += 1
        return self.count

    def conjunction(self, items):
        items = [item for item in items if item != TRUE]
        if FALSE in items:
            return FALSE
        if not items:
            return TRUE
        if len(items) == 1:
            return items[0]
        output = self.new()
        for item in items:
            self.clauses.append([-output, item])
        self.clauses.append([output] + [-item for item in items])
        return output

    def disjunction(self, items):
        return -self.conjunction([-item for item in items])

    def exclusive(self, a, b):
        if a in (TRUE, FALSE):
            return -b if a == TRUE else b
        if b in (TRUE, FALSE):
            return -a if b == TRUE else a
        output = self.new()
        self.clauses.extend([[-output, a, b], [-output, -a, -b], [output, -a, b], [output, a, -b]])
        return output

    # Binary values: one literal a net.
    def binary(self, tree, inputs):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return TRUE if tree[1] else FALSE
        if kind == "not":
            return -self.binary(tree[1], inputs)
        if kind == "and":
            return self.conjunction([self.binary(item, inputs) for item in tree[1]])
        if kind == "or":
            return self.disjunction([self.binary(item, inputs) for item in tree[1]])
        return self.exclusive(self.binary(tree[1], inputs), self.binary(tree[2], inputs))

    # Three values: a pair of literals a net, as the simulator's Kleene logic.
    def ternary(self, tree, inputs):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return (TRUE, FALSE) if tree[1] else (FALSE, TRUE)
        if kind == "not":
            one, zero = self.ternary(tree[1], inputs)
            return zero, one
        if kind in ("and", "or"):
            pairs = [self.ternary(item, inputs) for item in tree[1]]
            if all(zero == -one for one, zero in pairs):
                ones = [one for one, _ in pairs]
                value = self.conjunction(ones) if kind == "and" else self.disjunction(ones)
                return value, -value
            ones = [one for one, _ in pairs]
            zeros = [zero for _, zero in pairs]
            if kind == "and":
                return self.conjunction(ones), self.disjunction(zeros)
            return self.disjunction(ones), self.conjunction(zeros)
        a = self.ternary(tree[1], inputs)
        b = self.ternary(tree[2], inputs)
        if a[1] == -a[0] and b[1] == -b[0]:
            value = self.exclusive(a[0], b[0])
            return value, -value
        one = self.disjunction([self.conjunction([a[0], b[1]]), self.conjunction([a[1], b[0]])])
        zero = self.disjunction([self.conjunction([a[0], b[0]]), self.conjunction([a[1], b[1]])])
        return one, zero


class ConeSolver:
    def __init__(self, model, budget):
        self.model = model
        self.budget = budget
        self.source_index = {net: index for index, net in enumerate(model.sources)}

    def cone(self, element_index, position, transparent):
        model = self.model
        element = model.elements[element_index]
        if position < 0:
            starts = [element.outputs[-position - 1]]
        else:
            starts = list(element.outputs)
        faulty = set()
        reached = set()
        observed = model.observed | (model.memory_sinks if transparent else set())
        stack = list(starts)
        seen = set(starts)
        while stack:
            net = stack.pop()
            if net in observed:
                reached.add(net)
            for user in model.fanout.get(net, ()):
                if user not in faulty:
                    faulty.add(user)
                    for output in model.elements[user].outputs:
                        if output not in seen:
                            seen.add(output)
                            stack.append(output)
        if position >= 0:
            faulty.add(element_index)

        # Good circuit: everything the reached observation points depend on.
        good = set()
        stack = list(reached)
        seen = set(reached)
        while stack:
            net = stack.pop()
            driver = model.driver_element.get(net)
            if driver is None or driver in good:
                continue
            good.add(driver)
            for net_in in model.elements[driver].inputs:
                if net_in not in seen:
                    seen.add(net_in)
                    stack.append(net_in)
        if position >= 0:
            good.add(element_index)
            for net_in in element.inputs:
                if net_in not in seen:
                    seen.add(net_in)
                    stack.append(net_in)
            while stack:
                net = stack.pop()
                driver = model.driver_element.get(net)
                if driver is None or driver in good:
                    continue
                good.add(driver)
                for net_in in model.elements[driver].inputs:
                    if net_in not in seen:
                        seen.add(net_in)
                        stack.append(net_in)
        return sorted(good), sorted(faulty & good), sorted(reached), seen

    def justify(self, net, value):
        # Whether any state and inputs give the net the value, with the SRAMs unknown.
        model = self.model
        good = set()
        stack = [net]
        seen = {net}
        while stack:
            item = stack.pop()
            driver = model.driver_element.get(item)
            if driver is None or driver in good:
                continue
            good.add(driver)
            for net_in in model.elements[driver].inputs:
                if net_in not in seen:
                    seen.add(net_in)
                    stack.append(net_in)
        encoder = Encoder()
        literal = {}
        for item in seen:
            if item in self.source_index:
                variable = encoder.new()
                literal[item] = (variable, -variable)
            elif item in model.constants:
                literal[item] = (TRUE, FALSE) if model.constants[item] else (FALSE, TRUE)
            elif item in model.unknown:
                literal[item] = (FALSE, FALSE)
        for index in sorted(good):
            element = model.elements[index]
            inputs = {}
            for name, item in zip(element.program.inputs, element.inputs):
                inputs.setdefault(name, literal[item])
            for item, tree in zip(element.outputs, element.program.trees):
                literal[item] = encoder.ternary(tree, inputs)
        encoder.clauses.append([literal[net][0 if value else 1]])
        with Solver(name="m22", bootstrap_with=encoder.clauses) as solver:
            solver.conf_budget(self.budget)
            return solver.solve_limited()

    def solve(self, fault_id, element_index, position, value, transparent=False):
        model = self.model
        good, faulty, reached, support = self.cone(element_index, position, transparent)
        if not reached:
            return "untestable", None
        encoder = Encoder()
        literal = {}
        sources = {}
        for net in support:
            if net in self.source_index:
                variable = encoder.new()
                literal[net] = (variable, -variable)
                sources[net] = variable
            elif net in model.constants:
                literal[net] = (TRUE, FALSE) if model.constants[net] else (FALSE, TRUE)
            elif net in model.unknown:
                if transparent:
                    variable = encoder.new()
                    literal[net] = (variable, -variable)
                else:
                    literal[net] = (FALSE, FALSE)

        def encode(element, lookup, forced=None):
            inputs = {}
            for pin_index, net in enumerate(element.inputs):
                name = element.program.inputs[pin_index]
                pair = lookup(net)
                if forced is not None and pin_index == forced[0]:
                    pair = forced[1]
                if name in inputs:
                    continue
                inputs[name] = pair
            return [encoder.ternary(tree, inputs) for tree in element.program.trees]

        for index in good:
            element = model.elements[index]
            outputs = encode(element, lambda net: literal[net])
            for net, pair in zip(element.outputs, outputs):
                literal[net] = pair

        stuck = (TRUE, FALSE) if value else (FALSE, TRUE)
        changed = {}

        def faulty_lookup(net):
            return changed.get(net) or literal[net]

        if position < 0:
            changed[model.elements[element_index].outputs[-position - 1]] = stuck
        for index in faulty:
            element = model.elements[index]
            if position >= 0 and index == element_index:
                outputs = encode(element, faulty_lookup, (position, stuck))
            else:
                outputs = encode(element, faulty_lookup)
            for net, pair in zip(element.outputs, outputs):
                if position < 0 and net in changed and index != element_index:
                    continue
                changed[net] = pair

        differences = []
        for net in reached:
            good_pair = literal[net]
            bad_pair = changed.get(net)
            if bad_pair is None or bad_pair == good_pair:
                continue
            difference = encoder.new()
            first = encoder.conjunction([good_pair[0], bad_pair[1]])
            second = encoder.conjunction([good_pair[1], bad_pair[0]])
            encoder.clauses.append([-difference, first, second])
            differences.append(difference)
        if not differences:
            return "untestable", None
        encoder.clauses.append(differences)

        with Solver(name="m22", bootstrap_with=encoder.clauses) as solver:
            solver.conf_budget(self.budget)
            result = solver.solve_limited()
            if result is None:
                return "aborted", None
            if not result:
                return "untestable", None
            assignment = set(lit for lit in solver.get_model() if lit > 0)

        return "detected", {self.source_index[net]: int(variable in assignment) for net, variable in sources.items()}
