/* ==========================================================================
 * mre_gen.c  Blois-MRE test case generator
 * ========================================================================== */

#include "mre_model.h"

#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define TERMINATOR   0xFFFFFFFFFULL
#define MAX_TOKENS   (MRE_MAX_STRIPES + 8)

/* ------------------------------------------------------------------------
 * Scenario items
 * ------------------------------------------------------------------------ */

enum pattern_kind { PATTERN_FLAT, PATTERN_ZONE, PATTERN_NOISE, PATTERN_EDGES,
                    PATTERN_MIX };

enum error_kind { ERROR_NONE, ERROR_DROP_BEAT, ERROR_INSERT_BEAT,
                  ERROR_EXTRA_EOS, ERROR_MISSING_EOF, ERROR_STRIPE17,
                  ERROR_EARLY_EOS, ERROR_SOF_MID, ERROR_MISSING_EOL,
                  ERROR_EOL_EARLY, ERROR_EOS_NO_EOL, ERROR_EOF_NO_EOS };

struct error_syntax {
    const char     *name;
    enum error_kind kind;
    int             arguments;
};

static const struct error_syntax error_table[] = {
    {"drop_beat",   ERROR_DROP_BEAT,   3},
    {"insert_beat", ERROR_INSERT_BEAT, 3},
    {"extra_eos",   ERROR_EXTRA_EOS,   2},
    {"missing_eof", ERROR_MISSING_EOF, 0},
    {"stripe17",    ERROR_STRIPE17,    0},
    {"early_eos",   ERROR_EARLY_EOS,   2},
    {"sof_mid",     ERROR_SOF_MID,     3},
    {"missing_eol", ERROR_MISSING_EOL, 2},
    {"eol_early",   ERROR_EOL_EARLY,   3},
    {"eos_no_eol",  ERROR_EOS_NO_EOL,  3},
    {"eof_no_eos",  ERROR_EOF_NO_EOS,  2},
};

struct frame_plan {
    enum pattern_kind pattern;
    int               flat[3];
    int               stripes;
    int               height[MRE_MAX_STRIPES + 1];
};

struct stripe_record {
    uint32_t seed;
    int      frame;
    int      pattern;
    int      stripe;
    int      stripes;
    int      height;
    uint64_t in_sum;
    uint64_t out_sum;
};

struct generator {
    const char       *scenario;
    int               line_number;
    char              name[256];

    uint64_t          seed;
    uint64_t          random_state;
    struct mre_config config;
    int               frame_number;

    enum error_kind   error;
    int               error_argument[3];

    char              directory[1024];
    int               opened;
    FILE             *in;
    FILE             *cfg;
    FILE             *out;
    struct mre_model  model;

    /* stream cases: one record of plan and checksums per stripe */
    int               stream;
    uint64_t          in_sum;
    uint64_t          out_sum;
    struct stripe_record *records;
    size_t            record_count;
    size_t            record_capacity;
    size_t            in_stripes;
    size_t            out_stripes;

    uint64_t         *beats;
    size_t            beat_count;
    size_t            beat_capacity;
};

static void fail(const struct generator *generator, const char *format, ...)
{
    va_list arguments;

    if (generator != NULL && generator->line_number > 0)
        fprintf(stderr, "%s:%d: ", generator->scenario,
                generator->line_number);
    else if (generator != NULL)
        fprintf(stderr, "%s: ", generator->scenario);
    va_start(arguments, format);
    vfprintf(stderr, format, arguments);
    va_end(arguments);
    fputc('\n', stderr);
    exit(1);
}

/* ------------------------------------------------------------------------
 * Hashing and random beats
 * ------------------------------------------------------------------------ */

static uint64_t mix(uint64_t value)
{
    value += 0x9E3779B97F4A7C15ULL;
    value  = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ULL;
    value  = (value ^ (value >> 27)) * 0x94D049BB133111EBULL;
    return value ^ (value >> 31);
}

static uint64_t hash(uint64_t a, uint64_t b, uint64_t c, uint64_t d,
                     uint64_t e)
{
    return mix(a ^ mix(b ^ mix(c ^ mix(d ^ mix(e)))));
}

static uint64_t next_random(struct generator *generator)
{
    generator->random_state += 0x9E3779B97F4A7C15ULL;
    return mix(generator->random_state);
}

static uint64_t random_upper_bits(struct generator *generator)
{
    return next_random(generator) & 0xC000C000ULL;
}

static uint64_t random_beat(struct generator *generator)
{
    uint64_t value = next_random(generator);
    uint64_t beat  = value & MRE_DATA;

    if ((value >> 40) % 8 == 0)
        beat |= MRE_EOL;
    if ((value >> 44) % 16 == 0)
        beat |= MRE_EOS;
    if ((value >> 48) % 32 == 0)
        beat |= MRE_EOF;
    return beat;
}

/* ------------------------------------------------------------------------
 * Patterns
 * ------------------------------------------------------------------------ */

/* Sine of a phase in 1/65536 turns, scaled to 4096, in integers so that
 * every machine writes the same cases */
static int64_t integer_sine(int64_t phase)
{
    int64_t turn = phase & 0xFFFF;
    int64_t half = turn & 0x7FFF;
    int64_t sine = (half * (32768 - half)) >> 16;

    return turn < 32768 ? sine : -sine;
}

static int64_t integer_cosine(int64_t phase)
{
    return integer_sine(phase + 16384);
}

static int limit_sample(int64_t value)
{
    if (value < 0)
        return 0;
    if (value > MRE_SAMPLE_MAX)
        return MRE_SAMPLE_MAX;
    return (int)value;
}

/* Zone plate swept through Nyquist, with its own level, amplitude and
 * phase per color, over a green row pattern at the vertical Nyquist rate */
static int zone_sample(uint64_t seed, int frame, int64_t column, int64_t row,
                       int color)
{
    uint64_t key       = hash(seed, (uint64_t)frame, 0x20, 0, 0);
    int64_t  center_x  = 64 + (int64_t)(key % 384);
    int64_t  center_y  = -(int64_t)((key >> 16) % 48);
    int64_t  tilt      = (int64_t)((key >> 32) & 0xFFFF);
    int64_t  dx        = column - center_x;
    int64_t  dy        = row - center_y;
    int64_t  phase     = (dx * dx + dy * dy) * 128;
    int64_t  level     = 8192 + 7000 * integer_sine(column * 97 + row * 300 +
                         color * 21845 + frame * 7000 + tilt) / 4096;
    int64_t  amplitude = 2600 + 1400 * integer_sine(column * 61 - row * 150 +
                         color * 13000 + frame * 3000 + tilt / 2) / 4096;
    int64_t  shift     = color * 9000 + column * 23;
    int64_t  value     = level + amplitude * integer_cosine(phase + shift) /
                         4096;

    if (color == MRE_GREEN) {
        int64_t bias = 3500 * integer_sine(column * 41 + row * 500 +
                                           frame * 5000 - tilt) / 4096;

        value += row % 2 ? bias : -bias;
    }
    return limit_sample(value);
}

static int noise_sample(uint64_t seed, int frame, int64_t column, int64_t row)
{
    return (int)(hash(seed, (uint64_t)frame, 0x40, (uint64_t)column,
                      (uint64_t)row) & MRE_SAMPLE_MAX);
}

/* Slanted colored patches, with many channels at full scale or black and
 * some green patches of fine horizontal lines */
static int edges_sample(uint64_t seed, int frame, int64_t column, int64_t row,
                        int color)
{
    uint64_t key    = hash(seed, (uint64_t)frame, 0x30, 0, 0);
    int64_t  slope  = (int64_t)(key % 7) - 3;
    int64_t  width  = 19 + (int64_t)((key >> 8) % 29);
    int64_t  height = 5 + (int64_t)((key >> 16) % 11);
    int64_t  slanted = column + mre_floor_div(row * slope, 4);
    int64_t  cell_x = mre_floor_div(slanted, width);
    int64_t  cell_y = mre_floor_div(row, height);
    uint64_t value  = hash(seed, (uint64_t)frame, 0x31,
                           (uint64_t)cell_x, (uint64_t)cell_y * 3 + color);

    if (color == MRE_GREEN && (value & 12) == 0)
        return row % 2 ? MRE_SAMPLE_MAX - (int)((value >> 8) & 2047)
                       : (int)((value >> 24) & 2047);

    switch (value & 3) {
    case 0:
        return MRE_SAMPLE_MAX;
    case 1:
        return 0;
    default:
        return (int)((value >> 8) & MRE_SAMPLE_MAX);
    }
}

static int mix_sample(uint64_t seed, int frame, int64_t column, int64_t row,
                      int color)
{
    uint64_t region = hash(seed, (uint64_t)frame, 0x50,
                           (uint64_t)mre_floor_div(column, 64),
                           (uint64_t)mre_floor_div(row, 12));

    switch (region % 5) {
    case 0:
        return (int)((region >> (8 + 14 * color)) & MRE_SAMPLE_MAX);
    case 1:
    case 2:
        return zone_sample(seed, frame, column, row, color);
    case 3:
        return noise_sample(seed, frame, column, row);
    default:
        return edges_sample(seed, frame, column, row, color);
    }
}

static int pattern_sample(const struct generator *generator,
                          const struct frame_plan *plan, int stripe, int row,
                          int column)
{
    int64_t frame_column = 480LL * stripe - 16 + column;
    int     color = mre_color(generator->config.phase, row, column);
    int     frame = generator->frame_number;

    switch (plan->pattern) {
    case PATTERN_FLAT:
        return plan->flat[color];
    case PATTERN_ZONE:
        return zone_sample(generator->seed, frame, frame_column, row, color);
    case PATTERN_NOISE:
        return noise_sample(generator->seed, frame, frame_column, row);
    case PATTERN_EDGES:
        return edges_sample(generator->seed, frame, frame_column, row, color);
    default:
        return mix_sample(generator->seed, frame, frame_column, row, color);
    }
}

/* ------------------------------------------------------------------------
 * Beat list of one frame
 * ------------------------------------------------------------------------ */

static void push_beat(struct generator *generator, uint64_t beat)
{
    if (generator->beat_count == generator->beat_capacity) {
        size_t capacity = generator->beat_capacity ?
                          2 * generator->beat_capacity : 65536;

        generator->beats = realloc(generator->beats,
                                   capacity * sizeof(uint64_t));
        if (generator->beats == NULL)
            fail(generator, "out of memory");
        generator->beat_capacity = capacity;
    }
    generator->beats[generator->beat_count++] = beat;
}

static void insert_beat(struct generator *generator, size_t index,
                        uint64_t beat)
{
    push_beat(generator, 0);
    memmove(&generator->beats[index + 1], &generator->beats[index],
            (generator->beat_count - 1 - index) * sizeof(uint64_t));
    generator->beats[index] = beat;
}

static void remove_beat(struct generator *generator, size_t index)
{
    memmove(&generator->beats[index], &generator->beats[index + 1],
            (generator->beat_count - 1 - index) * sizeof(uint64_t));
    generator->beat_count--;
}

static size_t beat_index(const struct generator *generator,
                         const struct frame_plan *plan, int stripe, int line,
                         int beat)
{
    size_t index = 0;

    if (stripe < 0 || stripe >= plan->stripes)
        fail(generator, "stripe %d outside the frame", stripe);
    if (line < 0 || line >= plan->height[stripe])
        fail(generator, "line %d outside stripe %d", line, stripe);
    if (beat < 0 || beat >= MRE_BEATS)
        fail(generator, "beat %d outside a line", beat);
    for (int k = 0; k < stripe; k++)
        index += (size_t)plan->height[k] * MRE_BEATS;
    return index + (size_t)line * MRE_BEATS + (size_t)beat;
}

static uint64_t frame_beat(const struct generator *generator,
                           const struct frame_plan *plan, int k, int y, int b)
{
    uint64_t even = (uint64_t)pattern_sample(generator, plan, k, y, 2 * b);
    uint64_t odd  = (uint64_t)pattern_sample(generator, plan, k, y, 2 * b + 1);
    uint64_t beat = even | odd << 16;
    int      last_line = y == plan->height[k] - 1;

    if (k == 0 && y == 0 && b == 0)
        beat |= MRE_SOF;
    if (b == MRE_BEATS - 1)
        beat |= MRE_EOL;
    if (b == MRE_BEATS - 1 && last_line)
        beat |= MRE_EOS;
    if (b == MRE_BEATS - 1 && last_line && k == plan->stripes - 1)
        beat |= MRE_EOF;
    return beat;
}

static void build_frame(struct generator *generator,
                        const struct frame_plan *plan)
{
    generator->beat_count = 0;

    for (int k = 0; k < plan->stripes; k++)
        for (int y = 0; y < plan->height[k]; y++)
            for (int b = 0; b < MRE_BEATS; b++)
                push_beat(generator, frame_beat(generator, plan, k, y, b));
}

static void apply_error(struct generator *generator,
                        const struct frame_plan *plan)
{
    const int *argument = generator->error_argument;
    size_t     index;

    if (generator->error == ERROR_NONE)
        return;

    for (size_t i = 0; i < generator->beat_count; i++)
        generator->beats[i] |= random_upper_bits(generator);

    switch (generator->error) {
    case ERROR_DROP_BEAT:
        index = beat_index(generator, plan, argument[0], argument[1],
                           argument[2]);
        remove_beat(generator, index);
        break;
    case ERROR_INSERT_BEAT:
        index = beat_index(generator, plan, argument[0], argument[1],
                           argument[2]);
        insert_beat(generator, index, next_random(generator) & MRE_DATA);
        break;
    case ERROR_EXTRA_EOS:
        index = beat_index(generator, plan, argument[0], argument[1],
                           MRE_BEATS - 1);
        generator->beats[index] |= MRE_EOS;
        break;
    case ERROR_MISSING_EOF:
        generator->beats[generator->beat_count - 1] &= ~MRE_EOF;
        break;
    case ERROR_STRIPE17:
        break;
    case ERROR_EARLY_EOS:
        if (argument[1] >= MRE_MIN_LINES - 1)
            fail(generator, "early_eos needs a line below 3");
        index = beat_index(generator, plan, argument[0], argument[1],
                           MRE_BEATS - 1);
        generator->beats[index] |= MRE_EOS;
        break;
    case ERROR_SOF_MID:
        index = beat_index(generator, plan, argument[0], argument[1],
                           argument[2]);
        if (index == 0)
            fail(generator, "sof_mid at the first beat of the frame");
        generator->beats[index] |= MRE_SOF;
        break;
    case ERROR_MISSING_EOL:
        index = beat_index(generator, plan, argument[0], argument[1],
                           MRE_BEATS - 1);
        generator->beats[index] &= ~MRE_EOL;
        break;
    case ERROR_EOL_EARLY:
        if (argument[2] >= MRE_BEATS - 1)
            fail(generator, "eol_early needs a beat below 255");
        index = beat_index(generator, plan, argument[0], argument[1],
                           argument[2]);
        generator->beats[index] |= MRE_EOL;
        break;
    case ERROR_EOS_NO_EOL:
        if (argument[2] >= MRE_BEATS - 1)
            fail(generator, "eos_no_eol needs a beat below 255");
        index = beat_index(generator, plan, argument[0], argument[1],
                           argument[2]);
        generator->beats[index] |= MRE_EOS;
        break;
    case ERROR_EOF_NO_EOS:
        index = beat_index(generator, plan, argument[0], argument[1],
                           MRE_BEATS - 1);
        if (generator->beats[index] & MRE_EOS)
            fail(generator, "eof_no_eos needs a line that has no eos");
        generator->beats[index] |= MRE_EOF;
        break;
    default:
        break;
    }
}

/* ------------------------------------------------------------------------
 * Output files
 * ------------------------------------------------------------------------ */

/* The checksum of a stripe folds its beats, markers included, in order */
static uint64_t fold(uint64_t sum, uint64_t beat)
{
    return mix(sum ^ beat);
}

static void send_beat(struct generator *generator, uint64_t beat)
{
    if (beat == TERMINATOR)
        fail(generator, "an input beat equals the terminator");
    if (generator->stream) {
        generator->in_sum = fold(generator->in_sum, beat);
        if (beat & MRE_EOS) {
            generator->records[generator->in_stripes++].in_sum =
                generator->in_sum;
            generator->in_sum = 0;
        }
    } else {
        fprintf(generator->in, "%09llX\n", (unsigned long long)beat);
    }
    mre_model_beat(&generator->model, beat);
}

static void emit_beat(void *context, uint64_t beat)
{
    struct generator *generator = context;

    if (generator->stream) {
        generator->out_sum = fold(generator->out_sum, beat);
        if (beat & MRE_EOS) {
            if (generator->out_stripes == generator->record_count)
                fail(generator, "the model ends more stripes than it got");
            generator->records[generator->out_stripes++].out_sum =
                generator->out_sum;
            generator->out_sum = 0;
        }
    } else {
        fprintf(generator->out, "%09llX\n", (unsigned long long)beat);
    }
}

static void log_config(void *context, const struct mre_config *config)
{
    struct generator *generator = context;
    uint64_t          word = (uint64_t)config->enable << 32 |
                             (uint64_t)config->phase << 30 |
                             (uint64_t)config->thr_green << 16 |
                             (uint64_t)config->thr_carrier;

    fprintf(generator->cfg, "%09llX\n", (unsigned long long)word);
}

static FILE *open_case_file(const struct generator *generator,
                            const char *directory, const char *suffix)
{
    char  path[1024];
    FILE *file;

    snprintf(path, sizeof(path), "%s%s_%s.hex", directory, generator->name,
             suffix);
    file = fopen(path, "w");
    if (file == NULL)
        fail(generator, "cannot write %s", path);
    fprintf(file, "// generated by model/mre_gen from tests/cases/%s.scn\n",
            generator->name);
    return file;
}

static void write_coefficients(const struct generator *generator,
                               const char *directory)
{
    FILE *file = open_case_file(generator, directory, "coef");

    fprintf(file, "%08llX\n",
            (unsigned long long)(generator->model.stats.windows &
                                 0xFFFFFFFFULL));
    for (int j = 0; j < MRE_WINDOWS; j++) {
        const struct mre_coef *coef = &generator->model.last_row[j];
        uint64_t entry = ((uint64_t)(coef->o_blue & 0xFFF) << 36) |
                         ((uint64_t)(coef->g_blue & 0xFFF) << 24) |
                         ((uint64_t)(coef->o_red & 0xFFF) << 12) |
                         ((uint64_t)(coef->g_red & 0xFFF));

        fprintf(file, "%012llX\n", (unsigned long long)entry);
    }
    fclose(file);
}

static void write_stripes(const struct generator *generator,
                          const char *directory)
{
    FILE *file = open_case_file(generator, directory, "stripes");

    if (generator->in_stripes != generator->record_count ||
        generator->out_stripes != generator->record_count)
        fail(generator, "%zu stripes planned, %zu sent and %zu output",
             generator->record_count, generator->in_stripes,
             generator->out_stripes);
    fprintf(file, "// seed, frame, pattern, stripe, stripes, height, input "
                  "and output checksums\n");
    for (size_t i = 0; i < generator->record_count; i++) {
        const struct stripe_record *record = &generator->records[i];

        fprintf(file, "%08X%04X%02X%02X%02X%04X%016llX%016llX\n",
                record->seed, record->frame, record->pattern, record->stripe,
                record->stripes, record->height,
                (unsigned long long)record->in_sum,
                (unsigned long long)record->out_sum);
    }
    fprintf(file, "%054d\n", 0);
    fclose(file);
}

static void write_map(const struct generator *generator, const char *directory)
{
    const struct mre_model *model = &generator->model;
    int   read      = model->map_write ^ 1;
    int   stripes   = model->map_stripes[read];
    int   tile_rows = model->map_tile_rows[read];
    FILE *file      = open_case_file(generator, directory, "map");

    for (int word = 0; word < MRE_MAP_WORDS; word++) {
        uint64_t mask = 0;

        for (int nibble = 0; nibble < 16; nibble++) {
            int stripe   = 4 * (word % 4) + nibble / 4;
            int tile_row = word / 4;

            if (stripe < stripes && tile_row < tile_rows)
                mask |= 0xFULL << (4 * nibble);
        }
        fprintf(file, "%016llX%016llX\n", (unsigned long long)mask,
                (unsigned long long)(model->map[read][word] & mask));
    }
    fclose(file);
}

/* ------------------------------------------------------------------------
 * Scenario commands
 * ------------------------------------------------------------------------ */

static int parse_number(const struct generator *generator, const char *token,
                        long low, long high)
{
    char *end;
    long  value;

    if (token == NULL)
        fail(generator, "missing number");
    value = strtol(token, &end, 0);
    if (*end != '\0')
        fail(generator, "'%s' is not a number", token);
    if (value < low || value > high)
        fail(generator, "%ld outside %ld to %ld", value, low, high);
    return (int)value;
}

static int parse_pattern(const struct generator *generator, char **token,
                         int count, struct frame_plan *plan)
{
    static const char *names[] = {"flat", "zone", "noise", "edges", "mix"};

    if (count < 1)
        fail(generator, "missing pattern");
    for (int p = 0; p < 5; p++) {
        if (strcmp(token[0], names[p]) != 0)
            continue;
        plan->pattern = (enum pattern_kind)p;
        if (plan->pattern != PATTERN_FLAT)
            return 1;
        if (count < 4)
            fail(generator, "flat needs R G B");
        plan->flat[MRE_RED]   = parse_number(generator, token[1], 0,
                                             MRE_SAMPLE_MAX);
        plan->flat[MRE_GREEN] = parse_number(generator, token[2], 0,
                                             MRE_SAMPLE_MAX);
        plan->flat[MRE_BLUE]  = parse_number(generator, token[3], 0,
                                             MRE_SAMPLE_MAX);
        return 4;
    }
    fail(generator, "unknown pattern '%s'", token[0]);
    return 0;
}

/* Case files are opened at the first beat, so that a stream command before
 * it can leave out the beat lists */
static void open_outputs(struct generator *generator)
{
    if (generator->opened)
        return;
    if (!generator->stream) {
        generator->in  = open_case_file(generator, generator->directory, "in");
        generator->out = open_case_file(generator, generator->directory,
                                        "out");
    }
    generator->cfg = open_case_file(generator, generator->directory, "cfg");
    generator->opened = 1;
}

static void add_records(struct generator *generator,
                        const struct frame_plan *plan)
{
    if (plan->pattern == PATTERN_FLAT)
        fail(generator, "a stream case has no flat pattern");
    if (generator->frame_number > 0xFFFF)
        fail(generator, "too many frames for a stream case");
    for (int k = 0; k < plan->stripes; k++) {
        struct stripe_record *record;

        if (generator->record_count == generator->record_capacity) {
            size_t capacity = generator->record_capacity ?
                              2 * generator->record_capacity : 64;

            generator->records = realloc(generator->records,
                                         capacity * sizeof(*record));
            if (generator->records == NULL)
                fail(generator, "out of memory");
            generator->record_capacity = capacity;
        }
        record = &generator->records[generator->record_count++];
        memset(record, 0, sizeof(*record));
        record->seed    = (uint32_t)generator->seed;
        record->frame   = generator->frame_number;
        record->pattern = plan->pattern;
        record->stripe  = k;
        record->stripes = plan->stripes;
        record->height  = plan->height[k];
    }
}

static void run_frame(struct generator *generator, struct frame_plan *plan)
{
    if (generator->error == ERROR_STRIPE17) {
        while (plan->stripes < MRE_MAX_STRIPES + 1) {
            plan->height[plan->stripes] = plan->height[plan->stripes - 1];
            plan->stripes++;
        }
    }

    open_outputs(generator);
    mre_model_set_config(&generator->model, &generator->config);

    /* stream frames go to the model beat by beat, with no list */
    if (generator->stream) {
        add_records(generator, plan);
        for (int k = 0; k < plan->stripes; k++)
            for (int y = 0; y < plan->height[k]; y++)
                for (int b = 0; b < MRE_BEATS; b++)
                    send_beat(generator, frame_beat(generator, plan, k, y, b));
        generator->frame_number++;
        return;
    }

    build_frame(generator, plan);
    apply_error(generator, plan);
    for (size_t i = 0; i < generator->beat_count; i++)
        send_beat(generator, generator->beats[i]);

    generator->error = ERROR_NONE;
    generator->frame_number++;
}

static void run_command(struct generator *generator, char **token, int count)
{
    const char       *command = token[0];
    struct frame_plan plan;

    memset(&plan, 0, sizeof(plan));

    if (strcmp(command, "stream") == 0 && count == 1) {
        if (generator->opened)
            fail(generator, "stream must come before the first beat");
        generator->stream = 1;

    } else if (strcmp(command, "seed") == 0 && count == 2) {
        generator->seed = (uint64_t)parse_number(generator, token[1], 0,
                                                 0x7FFFFFFF);
        generator->random_state = mix(generator->seed);

    } else if (strcmp(command, "config") == 0 && count == 5) {
        generator->config.enable      = parse_number(generator, token[1], 0, 1);
        generator->config.phase       = parse_number(generator, token[2], 0, 3);
        generator->config.thr_green   = parse_number(generator, token[3], 0,
                                                     16383);
        generator->config.thr_carrier = parse_number(generator, token[4], 0,
                                                     65535);

    } else if (strcmp(command, "frame") == 0 && count >= 4) {
        int height;

        plan.stripes = parse_number(generator, token[1], 1, MRE_MAX_STRIPES);
        height = parse_number(generator, token[2], MRE_MIN_LINES,
                              MRE_MAX_LINES);
        if (parse_pattern(generator, token + 3, count - 3, &plan) !=
            count - 3)
            fail(generator, "extra words after the pattern");
        for (int k = 0; k < plan.stripes; k++)
            plan.height[k] = height;
        run_frame(generator, &plan);

    } else if (strcmp(command, "frame_heights") == 0 && count >= 3) {
        int used = parse_pattern(generator, token + 1, count - 1, &plan);

        plan.stripes = count - 1 - used;
        if (plan.stripes < 1 || plan.stripes > MRE_MAX_STRIPES)
            fail(generator, "frame_heights needs 1 to 16 heights");
        for (int k = 0; k < plan.stripes; k++)
            plan.height[k] = parse_number(generator, token[1 + used + k],
                                          MRE_MIN_LINES, MRE_MAX_LINES);
        run_frame(generator, &plan);

    } else if (strcmp(command, "garbage") == 0 && count == 2) {
        int beats = parse_number(generator, token[1], 1, 1000000);

        if (generator->stream)
            fail(generator, "a stream case has no garbage");
        open_outputs(generator);
        for (int i = 0; i < beats; i++)
            send_beat(generator, random_beat(generator));

    } else if (strcmp(command, "error") == 0 && count >= 2) {
        size_t kinds = sizeof(error_table) / sizeof(error_table[0]);
        size_t e;

        for (e = 0; e < kinds; e++)
            if (strcmp(token[1], error_table[e].name) == 0)
                break;
        if (e == kinds)
            fail(generator, "unknown error kind '%s'", token[1]);
        if (generator->stream)
            fail(generator, "a stream case has no marker errors");
        if (count != 2 + error_table[e].arguments)
            fail(generator, "%s takes %d numbers", error_table[e].name,
                 error_table[e].arguments);
        generator->error = error_table[e].kind;
        for (int a = 0; a < error_table[e].arguments; a++)
            generator->error_argument[a] = parse_number(generator,
                                                        token[2 + a], 0,
                                                        MRE_MAX_LINES);

    } else {
        fail(generator, "cannot read command '%s'", command);
    }
}

/* ------------------------------------------------------------------------
 * Main
 * ------------------------------------------------------------------------ */

int main(int argc, char **argv)
{
    static const struct mre_config reset_config = {1, 0, 512, 2048};
    struct generator generator;
    char             text[4096];
    const char      *base;
    size_t           length;
    FILE            *scenario;

    if (argc != 2) {
        fprintf(stderr, "usage: mre_gen tests/cases/NAME.scn\n");
        return 1;
    }

    memset(&generator, 0, sizeof(generator));
    generator.scenario     = argv[1];
    generator.config       = reset_config;
    generator.random_state = mix(0);

    /* case name and folder */
    base = strrchr(argv[1], '/');
    base = base == NULL ? argv[1] : base + 1;
    length = strlen(base);
    if (length < 5 || strcmp(base + length - 4, ".scn") != 0 ||
        length - 4 >= sizeof(generator.name))
        fail(&generator, "scenario name must end in .scn");
    memcpy(generator.name, base, length - 4);
    snprintf(generator.directory, sizeof(generator.directory), "%.*s",
             (int)(base - argv[1]), argv[1]);

    scenario = fopen(argv[1], "r");
    if (scenario == NULL)
        fail(&generator, "cannot read the scenario");

    mre_model_init(&generator.model, emit_beat, log_config, &generator);

    /* commands */
    while (fgets(text, sizeof(text), scenario) != NULL) {
        char *token[MAX_TOKENS];
        int   count = 0;
        char *comment = strchr(text, '#');

        generator.line_number++;
        if (comment != NULL)
            *comment = '\0';
        for (char *word = strtok(text, " \t\r\n"); word != NULL;
             word = strtok(NULL, " \t\r\n")) {
            if (count == MAX_TOKENS)
                fail(&generator, "too many words");
            token[count++] = word;
        }
        if (count > 0)
            run_command(&generator, token, count);
    }
    fclose(scenario);
    generator.line_number = 0;

    if (generator.error != ERROR_NONE)
        fail(&generator, "an error command has no frame after it");
    if (mre_model_in_frame(&generator.model))
        fail(&generator, "the stream ends inside a frame");

    /* terminators and final state */
    open_outputs(&generator);
    fprintf(generator.cfg, "%09llX\n", TERMINATOR);
    fclose(generator.cfg);
    if (generator.stream) {
        write_stripes(&generator, generator.directory);
    } else {
        fprintf(generator.in,  "%09llX\n", TERMINATOR);
        fprintf(generator.out, "%09llX\n", TERMINATOR);
        fclose(generator.in);
        fclose(generator.out);
    }
    write_coefficients(&generator, generator.directory);
    write_map(&generator, generator.directory);

    const struct mre_stats *stats = &generator.model.stats;

    printf("%-16s in %7llu  out %7llu  frames %2llu  errors %2llu  "
           "windows %6llu  corrected %6llu  saturated gains %5llu  "
           "offsets %5llu\n",
           generator.name, (unsigned long long)stats->beats_in,
           (unsigned long long)stats->beats_out,
           (unsigned long long)stats->frames_started,
           (unsigned long long)stats->marker_errors,
           (unsigned long long)stats->windows,
           (unsigned long long)stats->corrected,
           (unsigned long long)stats->saturated_gains,
           (unsigned long long)stats->saturated_offsets);

    mre_model_free(&generator.model);
    free(generator.beats);
    free(generator.records);
    return 0;
}
